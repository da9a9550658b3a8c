Release 3.0.1: test views on release 3.0's layout (development run)
===================================================================

Run ``views_16_dev`` ran release 3.0.1's new targets from the tree at commit 118f23c on the final views
of run ``signoff_15_base``, release 3.0's record build, which release 3.0.1 leaves unchanged. The final
database, netlists, stage databases and sign-off's parasitics of that build were read in place, and
every output went to a folder of its own. It is not a record build: the layout was not rebuilt, sign-off
did not run on it, and the hand-off was not written again. Each target ran as the record build will run
it, at four threads or fewer.

Test generator
--------------

``make atpg`` on ``final.v`` (sha256 5e35aa2d), 109 s at four threads and 314 MB::

  atpg: PASS, test coverage 96.88%, fault coverage 94.93%, 3047 patterns, aborted 0.11%

=====  ====================================  =========  ===========
Class  Meaning                               Collapsed  Uncollapsed
=====  ====================================  =========  ===========
DC     detected by a capture pattern           207,519      389,124
DS     detected by the chain test               85,198      100,165
UT     tied                                        274          578
UU     unused                                    5,764        7,328
UB     blocked                                      11           16
UR     redundant                                   145          203
NC     no control point (SRAM outputs)           6,656        9,400
NO     no observation point (SRAM inputs)        2,099       12,353
ND     not detected otherwise                      344          458
AB     aborted at 1,000 backtracks                 326          533
all                                            308,336      520,158
=====  ====================================  =========  ===========

Test coverage is the detected share of all faults less the untestable (UT, UU, UB, UR), and fault
coverage the detected share of all. The 3,047 patterns are the chain test and 1,445 capture patterns on
lclk, 109 on hclk and 1,492 on auxclk. Most of the auxclk patterns read the topology table, which
reaches an output one byte at a time through the reply multiplexer. 5,616 of the unused faults are on
the spare cells. The faults that need an SRAM lie in every stream (608 each on the logic behind the tile
and queue SRAMs) and in the SDP store, and the 256 faults of the queue write masks, which are tied high,
are among those with no observation point.

The chain test first runs with ``scan_in`` unknown during its unload. 238 faults that change the shift
pass it that way (mostly a scan flop's ``SE`` stuck at 0). With pattern 1's load behind the unload, as
the tester applies it, 59 of them fail it and count as detected by the chain test, and 179 stay not
detected. 70 reset faults have no test and count as not detected.

``make atpg-cases``: ``atpg_redundant`` (``a b + !a c + b c``) gives its consensus term stuck at 0 as
redundant and every other fault as detected, and ``atpg_branch`` keeps the four branch faults of
``XOR(n, n)`` detected while its stem is redundant. Each also fails, as it must, with one expected class
changed.

Pattern simulation
------------------

``make pattern-sim`` on the same netlist with the kit's cell models in Icarus, 20 min of runs at four threads (build 18 s, 364 MB a simulation)::

  pattern sim: 17 patterns simulated through the shift (6 on lclk, 5 on hclk, 5 on auxclk, 1 chain test), 77 by parallel load and unload
  pattern sim: 523 faults, 63 through the shift and 460 by parallel load and unload, 23 again from known starts
  pattern sim: cell check: 0 differences in 131 cell types
  pattern sim: PASS, 17 patterns, 0 mismatches; 523 faults, 304 detected seen failing (23 from known starts only), 219 others matching (13 with unknown bits)

Every unmasked output and unload bit of the 17 patterns shifted through, and of the 77 loaded in
parallel, matched the generator's. The fault sample holds up to two faults of each class and cell type:
254 detected by capture and 50 by the chain test, each of which differed on an unmasked bit of its
pattern, and 57 aborted, 46 redundant, 38 unused, 30 not detected, 18 each with no control or
observation point, 8 tied and 4 blocked, each of which matched every unmasked bit. 23 detected faults,
on clock pins, clock buffers and scan-enable buffers, left only unknown bits from the unknown start and
were seen failing from both an all-0 and an all-1 start, which is weaker than a proof for every start.
13 undetected faults left unknown bits where the good machine is known, which the check counts as
possible detects. 460 faults ran by parallel load and unload, chosen by a structural check that they
cannot disturb the shift, and the simulation stops each faulty run at its first definite difference.

A second fault-free run took 64 capture patterns (22 on lclk, 21 on hclk and 21 on auxclk) and the chain
test through the shift, with no fault sample, in 1,480 s at four threads::

  pattern sim: PASS, 65 patterns, 0 mismatches; 0 faults, 0 detected seen failing (0 from known starts only), 0 others matching (0 with unknown bits)

It was given the combinational Liberty files alone, so its check of the kit's models against Liberty left
out the scan flops and the reset synchronizer's flop, which the first run checked.

``make pattern-sim-case`` (21 s): the five-flop netlist with hand-made patterns passes, and fails with
one expected bit flipped (``pattern 1: output y is 0, expected 1``) and with three faults given the
wrong class. Each of the generator's planted netlists passes on its own patterns and fails with a
flipped bit.

Testbench
---------

The gate bench (``make gate-check``) passed on the RTL and on both netlists of ``signoff_15_base``::

  gates: 6753 cycles; regional gates closed by rule in 4798 4798 4798 4798 4671 4798 cycles, reopened 15 67 56 12 6 14 times
  GATES PASS

``make gate-check-case`` (the SDP gate held open, the survivor of sign-off's mutant run) failed the
closed windows with 4,676 errors, and ``make sram-gate-cases`` failed a held-open tile and SDP SRAM gate.
The proofs of the other two survivors passed, and each failed on its planted fault::

  fifo_full: PASS, proved by abc pdr, 1 s
  queue_write: PASS, proved by abc pdr, 0 s
  fifo_full: FAIL, not proved: full_equal at fifo_full.sv:86.7-86.56 step 25
  queue_write: FAIL, not proved: write_enable_high at queue_write.sv:38.7-38.50 step 1

``make run-decision-cases`` ran sign-off's bench on a copy of the tree for each planted wrong form of
the run decision. Three of them passed release 3.0's bench.

==========================  ======================  =============================================
Planted form                Release 3.0's bench     This bench
==========================  ======================  =============================================
``run_next_no_read``        passed                  fails, ``test=gates``
``run_next_both_as_write``  passed                  fails, ``test=gates``
``run_next_ungated_write``  passed                  fails, ``test=gates``
``run_next_no_write``       failed                  fails, ``test=gates``
``run_next_at_high_water``  failed                  fails, ``test=gates`` and ``test=reset_lclk``
``run_next_present_level``  failed                  fails, ``test=gates``
``run_next_present_on``     failed                  fails, ``test=bpc`` and ``test=workload``
==========================  ======================  =============================================

The unplanted tree passed (17 of 17 items). Sign-off's bench, mutants and coverage on the tree of
commit 3c887cf gave 27 of 30 mutants caught and 20 of 20 in control logic, the same three survivors as
release 3.0, and its gate-level runs passed 24 of 24 on release 3.0's netlists.

Hold buffers by class
---------------------

``make hold-classes`` classed every hold buffer of the final database by the worst hold path through it
at FF, on sign-off's FF parasitics, in the mode that its stage repaired::

  hold classes: 5800 hold buffers (tree 2638, shift 3035, global route 125, eco shift 1, eco 1)

==========================================  =====  =====  ============  ==========  =====
Class                                       Tree   Shift  Global route  Post-route  Total
==========================================  =====  =====  ============  ==========  =====
scan input within one regional tree           484   2253            15           0   2752
scan input across regions                      75     39             6           0    120
scan input from a ``scan_in`` port             14      9             0           0     23
crossing between functional clocks (D)          0    655             0           1    656
functional path within one clock (D)           94     68             0           0    162
SRAM input                                   1925      0            81           1   2007
input port to a register                       44      0            23           0     67
output port                                     0     11             0           0     11
scan enable                                     2      0             0           0      2
==========================================  =====  =====  ============  ==========  =====

On scan inputs within one tree the capture clock comes 15.6 to 28.9 ps after the launch (P10 to P90 at
FF in shift mode), and on the crossings' D paths 79.8 to 89.3 ps, since the hclk and auxclk trees are
shorter. With one capture clock a pattern, no crossing's D path is launched and captured by one pulse,
and 426 to 645 of the 656 buffers there serve no other path that a test times (the range depends on
whether parallel branches into one register are charged to one path). 2,007 hold buffers serve SRAM
inputs, where ``make buffer-stages`` and the SRAM hold report count 772, because both stop at the
inverter behind each flop.

Revision clears
---------------

Each bit was cleared again on a copy of release 3.0's set trial of that bit (``signoff_15_base``), two
at a time at two router threads, and judged by sign-off's ``frozen`` check against the set trial with
only the bit net excepted. All eight passed with no routing violation (routes of 826 to 908 s). Against
release 3.0's layout every wire stood as before, the bit net's too, for bits 0, 2, 3, 4, 5 and 7, and
only bit 6's net differed. Bit 1 was judged against the base by an earlier version of the script, which
reports a ``frozen`` fail whenever the bit net itself is unchanged, and was not run again. The set
trials themselves were not run again here.

Hand-off views
--------------

The read-back of the two new views on release 3.0's hand-off with this run's patterns and report::

  PASS mstg.patterns: gate-level simulation on the hand-off netlist: 17 patterns, 0 mismatches (532 s)
  PASS fault_summary.txt: 308336 faults in 10 classes, test coverage 96.86%, fault coverage 94.92%, 3047 patterns

That read-back used the generator's output of the commit before the chain-test change (96.86% and
94.92%). Its planted cases ``handoff_fault_summary_count`` (one more DC fault than the list) and
``handoff_patterns_bit_flipped`` (the chain test's first unload bit of chain 0 inverted) were each caught::

  case handoff_fault_summary_count: caught, fault_summary.txt FAIL: the classes add up to 308337, not to the 308336 faults of the list
  case handoff_patterns_bit_flipped: caught, mstg.patterns FAIL: fault-free run 1: 1 unmasked bits differ, first at pattern 0: unload chain 0 bit 0 is 0, expected 1

What did not run
----------------

The record build, its sign-off and own checks, the release run, ``make handoff`` with the new views and
the whole read-back with ``make handoff-check-cases`` are left to release 3.0.1's record build. The set
trials were not run again.
