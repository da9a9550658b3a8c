# The tile SRAM gate's test enable tied high, so that the gate is open in functional mode too
/u_gate (/,/);/s/\.test_en (scan_en)/.test_en (1'b1)/
