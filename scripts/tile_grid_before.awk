# Tile grid before the dense strip: the M6 straps at the stock pitch over the
# whole core, in place of the strip's lines of flow/xbar_tile/pdn.tcl
/^# Pitch the M6 straps/ {
  skip = 1
  print "# M6 straps along the rows at the stock pitch over the whole core"
  print "add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.3"
  print ""
  next
}
skip && /^add_pdn_connect/ { skip = 0 }
!skip { print }
