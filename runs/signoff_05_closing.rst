Sign-off of the frozen RTL with the two ECO rounds, first layout
================================================================

This layout was built from a clean checkout of commit 869db8c, moved to a0532f5 before its ECO stage
(only the ECO scripts and settings changed between them), with ``make final`` at six threads, and judged
from a clean checkout of commit 541b96e with ``make signoff SIGNOFF_FLAGS=--record``. Against
``signoff_04_rate`` the RTL is the frozen one (2b68d03), lclk-to-hclk crossings are bounded by 825 ps,
and the ECO stage has two rounds: delay buffers in front of the pins that shift mode alone times, then
the functional round with a second hold pass at 17 ps on the SRAM inputs. It gave::

  SIGNOFF PASS mstg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every project check passed too: the trunk report in both modes at both corners, the gated share (77.5%)
and the SLVT share (3.0%), the SRAM hold report, the scan shift through the eight chains with the PHY
outputs at 0 on all 2,966 shift edges, and the four-state check. ``lock`` is not applicable because the
checkout stood outside the project's folder.

The shift round found 28 pins under its 8 ps margin where shift mode alone times the path (the scan inputs
into the chains' first flops, and the synchronizers and held words of the crossings) and put 33 delay
buffers in front of them. The register-to-register paths under the margin were left to the functional
round::

  eco shift: routed ff setup WNS 4387.1 ps, TNS 0.0 ps, hold WNS -21.2 ps, TNS -38.1 ps
  eco shift: 33 delay buffers in front of 28 pins, 0 pins held back by setup
  eco shift: after the round ff setup WNS 4387.1 ps, TNS 0.0 ps, hold WNS 2.9 ps, TNS 0.0 ps

The 2.9 ps left at FF is an SRAM input, which the functional round repairs. The functional round then
added 431 hold buffers at 8 ps and 682 more for the SRAM inputs at 17 ps, and lost 14.8 ps of setup::

  eco: routed ss setup WNS 16.2 ps, TNS 0.0 ps, hold WNS 25.1 ps, TNS 0.0 ps
  eco: SRAM input hold margin took 682 buffers, setup WNS at SS 16.2 ps before and 16.2 ps after
  eco: after the round ss setup WNS 1.4 ps, TNS 0.0 ps, hold WNS 26.5 ps, TNS 0.0 ps
  eco: after the round ff setup WNS 118.2 ps, TNS 0.0 ps, hold WNS 7.5 ps, TNS 0.0 ps

The loss does not come from the SRAM pass. ``repair_timing -hold`` at 8 ps put a buffer for the SI pin of
``g_stream[2].u_stream.queue_wdata[9]_reg`` on the output of ``g_stream[2].u_stream.q_wptr[0]_reg``,
which also starts the stream's longest path to ``position_hmark_reg`` (49 ps at SS for that buffer).
The repair reads its new nets by wire load (EST-0027), so it saw no setup cost. The next layout repairs
hold with delay buffers in front of each failing pin alone, within each pin's setup slack.

==================================  ================  ===============
figure                              signoff_04_rate   this run
==================================  ================  ===============
verdict                             OPEN (rtl)        PASS
setup WNS, func SS                  +23.9 ps          +1.4 ps
hold WNS, func FF                   +1.0 ps           +7.5 ps
hold WNS, shift FF                  +1.0 ps           +6.5 ps
hold WNS, shift SS                  +12.3 ps          +26.5 ps
SRAM input hold, FF (own report)    not read          13.2 to 20.6 ps
PHY output setup, SS                +28.0 ps          +26.2 ps
power, workload SS                  63.8 mW           63.5 mW
mutants, all and control            26/30, 20/20      28/30, 20/20
==================================  ================  ===============

The SRAM hold figures come from the project's report, which reads the flow's extraction. The SRAM figures
(timing, power, drop) rest on their typical-only views and are estimates. The DRC deck ran on a sample of
the die's windows, as sign-off draws them.
