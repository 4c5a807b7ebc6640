/* Quoted strings case library */

/* A test replaces one marker comment with an attribute whose quoted string
   holds a semicolon or a brace. */
library (strings) {
  /* library string */
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  time_unit : "1ns";
  default_max_fanout : 8;
  cell (strings_sdff) {
    /* cell string */
    area : 40.8;
    ff (IQ,IQN) {
      clear : "RESET_B'";
      clocked_on : "CLK";
      next_state : "(SCE*SCD)+(SCE'*D)";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (RESET_B) {
      direction : input;
    }
    pin (SCD) {
      direction : input;
    }
    pin (SCE) {
      direction : input;
    }
    pin (Q) {
      /* pin string */
      direction : output;
      function : "IQ";
      max_capacitance : 0.3;
    }
    test_cell () {
      pin (CLK) {
        direction : input;
      }
      pin (D) {
        direction : input;
      }
      pin (RESET_B) {
        direction : input;
      }
      pin (SCD) {
        /* test pin string */
        direction : input;
        signal_type : test_scan_in;
      }
      pin (SCE) {
        direction : input;
        signal_type : test_scan_enable;
      }
      pin (Q) {
        direction : output;
        function : "IQ";
        signal_type : test_scan_out;
      }
      ff (IQ,IQN) {
        clear : "RESET_B'";
        clocked_on : "CLK";
        next_state : "D";
      }
    }
  }
  cell (strings_icg) {
    /* gate string */
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (CLK) {
      direction : input;
      clock : true;
      clock_gate_clock_pin : true;
    }
    pin (GATE) {
      direction : input;
      clock_gate_enable_pin : true;
    }
    pin (SCE) {
      direction : input;
      clock_gate_test_pin : true;
    }
    pin (GCLK) {
      direction : output;
      clock_gate_out_pin : true;
      state_function : "CLK*IQ";
    }
  }
  cell (strings_buf) {
    pin (A) {
      direction : input;
    }
    pin (X) {
      direction : output;
      function : "A";
    }
  }
}
