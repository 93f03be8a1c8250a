#!/usr/bin/env python3
"""Writes the bad case of make boundary-paths into a folder: a top whose
eight two-flop slices have their input tied low and their output unread,
with its slice view, netlists, parasitics and clock constraints, all written
by hand for this case.

    python3 tests/cases/boundary_paths_bad/write_case.py OUT_DIR
"""
import sys
from pathlib import Path

FILES = {
    "clock.sdc": """\
create_clock -name clk_dsp -period 941 [get_ports clk_dsp]
set_clock_uncertainty -setup 28 [get_clocks clk_dsp]
set_clock_uncertainty -hold 10 [get_clocks clk_dsp]
set_input_delay -clock clk_dsp -max 375 [get_ports din]
set_input_delay -clock clk_dsp -min 0 [get_ports din]
set_output_delay -clock clk_dsp -max 470 [get_ports dout]
set_output_delay -clock clk_dsp -min 0 [get_ports dout]
set_load 4 [get_ports dout]
""",
    "cr_slice.lib": """\
library (cr_slice_bad) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1v";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(load_table) {
    variable_1 : total_output_net_capacitance;
    index_1("1.0, 10.0, 100.0");
  }

  cell (cr_slice) {
    area : 10.0;
    is_macro_cell : true;
    pin (clk_dsp) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (d) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk_dsp";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("40.0"); }
        fall_constraint (scalar) { values ("40.0"); }
      }
      timing () {
        related_pin : "clk_dsp";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("10.0"); }
        fall_constraint (scalar) { values ("10.0"); }
      }
    }
    pin (q) {
      direction : output;
      capacitance : 0.0;
      timing () {
        related_pin : "clk_dsp";
        timing_type : rising_edge;
        cell_rise (load_table) { values ("80.0, 95.0, 240.0"); }
        rise_transition (load_table) { values ("15.0, 30.0, 200.0"); }
        cell_fall (load_table) { values ("80.0, 95.0, 240.0"); }
        fall_transition (load_table) { values ("15.0, 30.0, 200.0"); }
      }
    }
  }
}
""",
    "cr_slice.spef": """\
*SPEF "IEEE 1481-1998"
*DESIGN "cr_slice"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk_dsp I
d I
q O

*D_NET clk_dsp 1.2
*CONN
*P clk_dsp I
*I u_first:CLK I
*I u_last:CLK I
*CAP
1 clk_dsp 0.4
2 u_first:CLK 0.4
3 u_last:CLK 0.4
*RES
1 clk_dsp u_first:CLK 10
2 clk_dsp u_last:CLK 10
*END

*D_NET d 0.8
*CONN
*P d I
*I u_input:A I
*CAP
1 d 0.4
2 u_input:A 0.4
*RES
1 d u_input:A 10
*END

*D_NET d_buffered 0.8
*CONN
*I u_input:Y O
*I u_first:D I
*CAP
1 u_input:Y 0.4
2 u_first:D 0.4
*RES
1 u_input:Y u_first:D 10
*END

*D_NET first_q 0.8
*CONN
*I u_first:QN O
*I u_last:D I
*CAP
1 u_first:QN 0.4
2 u_last:D 0.4
*RES
1 u_first:QN u_last:D 10
*END

*D_NET last_q 0.8
*CONN
*I u_last:QN O
*I u_output:A I
*CAP
1 u_last:QN 0.4
2 u_output:A 0.4
*RES
1 u_last:QN u_output:A 10
*END

*D_NET q 0.8
*CONN
*I u_output:Y O
*P q O
*CAP
1 u_output:Y 0.4
2 q 0.4
*RES
1 u_output:Y q 10
*END
""",
    "cr_slice.v": """\
module cr_slice (clk_dsp, d, q);
  input clk_dsp;
  input d;
  output q;
  wire d_buffered;
  wire first_q;
  wire last_q;

  BUFx2_ASAP7_75t_R u_input (.A(d), .Y(d_buffered));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk_dsp), .D(d_buffered), .QN(first_q));
  DFFHQNx1_ASAP7_75t_R u_last (.CLK(clk_dsp), .D(first_q), .QN(last_q));
  BUFx2_ASAP7_75t_R u_output (.A(last_q), .Y(q));
endmodule
""",
    "sarabande_cr.spef": """\
*SPEF "IEEE 1481-1998"
*DESIGN "sarabande_cr"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk_dsp I
din I
dout O

*D_NET clk_dsp 4.0
*CONN
*P clk_dsp I
*I u_top:CLK I
*I u_slice_0:clk_dsp I
*I u_slice_1:clk_dsp I
*I u_slice_2:clk_dsp I
*I u_slice_3:clk_dsp I
*I u_slice_4:clk_dsp I
*I u_slice_5:clk_dsp I
*I u_slice_6:clk_dsp I
*I u_slice_7:clk_dsp I
*CAP
1 clk_dsp 0.4
2 u_top:CLK 0.4
3 u_slice_0:clk_dsp 0.4
4 u_slice_1:clk_dsp 0.4
5 u_slice_2:clk_dsp 0.4
6 u_slice_3:clk_dsp 0.4
7 u_slice_4:clk_dsp 0.4
8 u_slice_5:clk_dsp 0.4
9 u_slice_6:clk_dsp 0.4
10 u_slice_7:clk_dsp 0.4
*RES
1 clk_dsp u_top:CLK 10
2 clk_dsp u_slice_0:clk_dsp 10
3 clk_dsp u_slice_1:clk_dsp 10
4 clk_dsp u_slice_2:clk_dsp 10
5 clk_dsp u_slice_3:clk_dsp 10
6 clk_dsp u_slice_4:clk_dsp 10
7 clk_dsp u_slice_5:clk_dsp 10
8 clk_dsp u_slice_6:clk_dsp 10
9 clk_dsp u_slice_7:clk_dsp 10
*END

*D_NET din 0.8
*CONN
*P din I
*I u_top:D I
*CAP
1 din 0.4
2 u_top:D 0.4
*RES
1 din u_top:D 10
*END

*D_NET dout 0.8
*CONN
*I u_top:QN O
*P dout O
*CAP
1 u_top:QN 0.4
2 dout 0.4
*RES
1 u_top:QN dout 10
*END

*D_NET tie_low 3.6
*CONN
*I u_tie:L O
*I u_slice_0:d I
*I u_slice_1:d I
*I u_slice_2:d I
*I u_slice_3:d I
*I u_slice_4:d I
*I u_slice_5:d I
*I u_slice_6:d I
*I u_slice_7:d I
*CAP
1 u_tie:L 0.4
2 u_slice_0:d 0.4
3 u_slice_1:d 0.4
4 u_slice_2:d 0.4
5 u_slice_3:d 0.4
6 u_slice_4:d 0.4
7 u_slice_5:d 0.4
8 u_slice_6:d 0.4
9 u_slice_7:d 0.4
*RES
1 u_tie:L u_slice_0:d 10
2 u_tie:L u_slice_1:d 10
3 u_tie:L u_slice_2:d 10
4 u_tie:L u_slice_3:d 10
5 u_tie:L u_slice_4:d 10
6 u_tie:L u_slice_5:d 10
7 u_tie:L u_slice_6:d 10
8 u_tie:L u_slice_7:d 10
*END
""",
    "sarabande_cr.v": """\
module sarabande_cr (clk_dsp, din, dout);
  input clk_dsp;
  input din;
  output dout;
  wire tie_low;
  wire [7:0] slice_q;

  DFFHQNx1_ASAP7_75t_R u_top (.CLK(clk_dsp), .D(din), .QN(dout));
  TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));
  cr_slice u_slice_0 (.clk_dsp(clk_dsp), .d(tie_low), .q(slice_q[0]));
  cr_slice u_slice_1 (.clk_dsp(clk_dsp), .d(tie_low), .q(slice_q[1]));
  cr_slice u_slice_2 (.clk_dsp(clk_dsp), .d(tie_low), .q(slice_q[2]));
  cr_slice u_slice_3 (.clk_dsp(clk_dsp), .d(tie_low), .q(slice_q[3]));
  cr_slice u_slice_4 (.clk_dsp(clk_dsp), .d(tie_low), .q(slice_q[4]));
  cr_slice u_slice_5 (.clk_dsp(clk_dsp), .d(tie_low), .q(slice_q[5]));
  cr_slice u_slice_6 (.clk_dsp(clk_dsp), .d(tie_low), .q(slice_q[6]));
  cr_slice u_slice_7 (.clk_dsp(clk_dsp), .d(tie_low), .q(slice_q[7]));
endmodule
""",
}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: write_case.py OUT_DIR")
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in FILES.items():
        (folder / name).write_text(text)
        print(folder / name)


if __name__ == "__main__":
    main()
