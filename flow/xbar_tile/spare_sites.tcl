# Spare sites of the tile

# Voters along the pin strip, two sites for each port's outputs
for {set port 0} {$port < 4} {incr port} {
  port_site voters$port tx$port* 2
}

# FIFO pointers and each output's grant and credit state, in every copy
for {set copy 0} {$copy < 3} {incr copy} {
  for {set port 0} {$port < 4} {incr port} {
    register_site fifo$copy.$port "u_copy$copy/u_input$port.write_pointer*" \
      "u_copy$copy/u_input$port.read_pointer*" "u_copy$copy/u_input$port.occupied*"
    register_site grant$copy.$port "u_copy$copy/u_output$port.round_robin*" "u_copy$copy/u_output$port.lock*" \
      "u_copy$copy/u_output$port.credit_count*" "u_copy$copy/u_output$port.credit_available*"
  }
}

# Mismatch counters in the back strip
for {set copy 0} {$copy < 3} {incr copy} {
  register_site mismatch$copy "u_mismatch$copy.count*"
}
