library (handoff_cases) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);

  type (word2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell (INVx1_ASAP7_75t_R) {
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }

  cell (DFFHQNx1_ASAP7_75t_R) {
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
    }
  }

  cell (TAPCELL_ASAP7_75t_R) {
    dont_use : true;
  }

  cell (FILLERxp5_ASAP7_75t_R) {
    dont_use : true;
  }

  cell (DECAPx1_ASAP7_75t_R) {
    dont_use : true;
  }

  cell (fakeram_tiny) {
    pin (clk) {
      direction : input;
      clock : true;
    }
    bus (rd_out) {
      bus_type : word2;
      direction : output;
    }
  }
}
