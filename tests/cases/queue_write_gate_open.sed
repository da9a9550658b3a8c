# The queue SRAM's write gate held open, so that the write clock reaches the macro at every edge of its region
/u_gate_write (/,/);/s/\.en      (we)/.en      (1'b1)/
