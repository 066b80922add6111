/* Cells of the copy check cases: pin directions, functions and one flip-flop */
library (copy_check_cells) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  capacitive_load_unit (1,ff) ;

  cell (cc_buf) {
    pin (A) { direction : input ; }
    pin (Y) { direction : output ; function : "A" ; }
  }

  cell (cc_inv) {
    pin (A) { direction : input ; }
    pin (Y) { direction : output ; function : "(!A)" ; }
  }

  cell (cc_xor2) {
    pin (A) { direction : input ; }
    pin (B) { direction : input ; }
    pin (Y) { direction : output ; function : "(A ^ B)" ; }
  }

  cell (cc_maj3) {
    pin (A) { direction : input ; }
    pin (B) { direction : input ; }
    pin (C) { direction : input ; }
    pin (Y) { direction : output ; function : "(A * B) + (A * C) + (B * C)" ; }
  }

  cell (cc_dff) {
    ff (IQ, IQN) {
      clocked_on : "CLK" ;
      next_state : "D" ;
    }
    pin (CLK) { direction : input ; clock : true ; }
    pin (D) { direction : input ; }
    pin (Q) { direction : output ; function : "IQ" ; }
  }
}
