# The queue SRAM write gate's test enable tied high, so that the write clock runs in functional mode
/u_gate_write (/,/);/s/\.test_en (scan_en)/.test_en (1'b1)/
