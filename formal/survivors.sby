# Mutant survivors of the bench, proved to change nothing that a port can see. fifo_full covers the ingress FIFO's
# full flag without its ~wlive term, queue_write the queue SRAM's wen_in held at 1. Clocks and reset pins are free
# inputs (multiclock on), and every flop and latch starts in an arbitrary state. The cover tasks show that the
# cases which the proofs are about are reached. formal/survivors.sh runs the tasks in a staged folder that holds
# rtl/ and tb/models/ beside formal/.

[tasks]
fifo_full fifo
fifo_full_cover fifo
queue_write queue
queue_write_cover queue

[options]
fifo_full: mode prove
queue_write: mode prove
fifo_full_cover: mode cover
fifo_full_cover: depth 40
queue_write_cover: mode cover
queue_write_cover: depth 12
multiclock on

# No wide sums here, so abc pdr, which finds its own inductive strengthening, is safe on both
[engines]
fifo_full: abc pdr
queue_write: abc pdr
fifo_full_cover: smtbmc yices
queue_write_cover: smtbmc yices

[script]
fifo: read_slang --allow-hierarchical-const rtl/mstg_sync.sv rtl/mstg_reset_sync.sv rtl/mstg_async_fifo.sv fifo_full.sv --top mstg_fifo_full_formal
queue: read_slang --allow-hierarchical-const --blackboxed-module fakeregfile_128x64 tb/models/ICGx2_ASAP7_75t_L.sv rtl/models/fakeregfile_128x64.sv rtl/mstg_clock_gate.sv rtl/mstg_queue_ram.sv queue_write.sv --top mstg_queue_write_formal
queue: cutpoint -blackbox
fifo: hierarchy -top mstg_fifo_full_formal
queue: hierarchy -top mstg_queue_write_formal
proc
flatten

[files]
rtl ../rtl
tb ../tb
fifo_full.sv
queue_write.sv
