# Spare sites of the top

# Each link's pipeline stages along the spine
for {set tile 0} {$tile < 8} {incr tile} {
  for {set port 0} {$port < 4} {incr port} {
    register_site link$tile.$port "u_stage_t${tile}_p${port}_*"
  }
}

# Ring master and scrub sequencer at the west end
register_site ring_master "u_ring_master.*"
register_site scrub_sequencer "u_scrub_sequencer.*"
