# The tile SRAM's gate held open, so that the macro sees every edge of its stream's region
/u_gate (/,/);/s/\.en      (ce)/.en      (1'b1)/
