Release 1.3: a metal-only fix on release 1.2's base layers
==========================================================

Release 1.3 answers a sideband request of the wrong body length with a NAK. The change was made as a
metal-only fix on release 1.2's routed database. This layout was built by one ``make signoff
SIGNOFF_FLAGS=--record`` at six threads from an empty build folder, in a clean checkout of commit 21deb56
beside the project. The command rebuilt release 1.2's layout from that release's commit, compared it with
the checksums of run ``signoff_08_spares``, applied the fix, wrote the final views, ran sign-off with the
lock compared, and then the project's own checks on the fixed layout. The commits after 21deb56 up to the
release commit change no stage of the build: only the fix plan's and fix case's targets in
``flow/fix.mk``, the hand-off read-back, one hand-off case, the fix plan's report and documents::

  SIGNOFF PASS mstg: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check passed on the fixed layout: the trunk report in both modes at both corners, the clock
slew report, the gated share (77.5%) and the SLVT share (3.0%), the SRAM hold report (12.4 ps or more at
FF), the scan shift through the eight chains with the PHY outputs at 0 on all 2,078 shift edges, the
worst-path report and the four-state check. Setup is +23.5 ps at SS and +118.4 ps at FF, hold +8.3 ps
(func) and +8.4 ps (shift) at FF, the IR drop 0.82%, the link rate 77.576 Gb/s, mutants 27 of 30 and
20 of 20, coverage 100%, and sign-off's power 41.42 mW.

The base
--------

``make base`` took release 1.2's commit f3a66f7 from the repository's history with ``git archive``, ran
that release's own ``make final`` in ``build/base/tree`` (63 minutes), and compared the result::

  base: final.def: equal (sha256 a3f69ffc78894c2f)
  base: final.odb: equal (sha256 b1b098b50a209bd8)
  base: final.v: equal (sha256 873f0074dee1f95f)
  base: release 1.2 layout EQUAL (3 of 3 files)

The same comparison also gave EQUAL on the build of the project's working copy and on the trial build of
commit 3eb104f described below, so the base came back exactly three times.

The fix
-------

The fix stage (``flow/fix.tcl``) found each point of *Release 1.3 metal-only fix* by query from named
registers and printed the names that the queries gave, all as in the plan::

  fix: points length5=_026780_ broadcast=_026781_ length_high=_026795_ checks_done=_026788_ ... byte0=_023707_ byte4_n=_025459_
  fix: 12 spares wired: u_sideband.spare_g43_INVx2_0 ... u_sideband.spare_g49_AO22x1_0 u_sideband.spare_g46_AO22x1_0
  fix: tx_byte[0] loads moved 3, tx_byte[4] loads moved 3
  fix: 37 nets to route again
  fix: detailed route left 0 violations

The stage took 7.5 minutes (449 s), most of it the detailed router's pass over the block, and the fix's timing
report, synthesis of the changed RTL and the final views 3 minutes more, so a fix takes about 11 minutes
from the base at six threads. The fix report on the stage's own extraction::

  fix report: func: fixed ss setup WNS 23.5 ps, TNS 0.0 ps, hold WNS 25.6 ps, TNS 0.0 ps
  fix report: func: fixed ff setup WNS 118.4 ps, TNS 0.0 ps, hold WNS 8.2 ps, TNS 0.0 ps
  fix report: func ss setup through the fix's nets, worst slack 8202.1 ps at u_sideband.tx_crc8[4]_reg/D
  fix report: func ff hold through the fix's nets, worst slack 72.0 ps at u_sideband.msg_layout[1]_reg/D
  fix report: shift: fixed ff setup WNS 4385.1 ps, TNS 0.0 ps, hold WNS 6.6 ps, TNS 0.0 ps

No path through the fix's nets comes near a limit, so no spare buffer was needed for hold. Sign-off's own
extraction reads shift-mode hold at FF as +8.4 ps, as in release 1.2.

Sign-off's ``frozen`` check against the rebuilt base::

  PASS  frozen       24 of 24 items passed
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 37

It held the base layers (cells, places and fill), the pins, the pin order, the outline, the ports, the
clock tree, and every layer from M1 to M9 but for the 37 nets that the fix routes again. ``equiv`` proved
the fixed netlist equal to the changed RTL's synthesis (6 of 6 items), and ``rtl`` to the changed RTL
(7 of 7, 11,682 of 11,683 registers proved and the last, ``u_sideband.msg_length[5]``, on random runs as
in release 1.2). The bench passed its 12 runs on the RTL, and the gate simulations their 24 runs on both
netlists.

Trials before the record
------------------------

The fix was first made on a copy of release 1.2's database, in trial folders outside the repository that were not kept.
``signoff run --only equiv,rtl`` on the edited, unrouted database passed both checks. The first sign-off of
the routed trial failed ``frozen`` alone, with ``layers`` listing M1 to M7 as the layers that the fix may
change::

  FAIL  frozen       5 of 16 items passed
        fail layer/M1: 35 changes: _000005_ (VIA12 new at 10.773 123.741), _000012_ (VIA12 new at 11.889 121.725) ...

Sign-off's ``layers`` names the layers that must stay unchanged, so the list was turned round. A list of
V7 to M9 passed, but those layers are empty in this block (review row R11.1), and the table now holds M1
to M9 with the 37 rerouted nets under ``except``. A full make signoff of commit 3eb104f (with the V7 to M9
list) gave SIGNOFF PASS with 29 checks and every own check. Its layout is the one of this run, byte for
byte (``final.odb`` sha256 1a79a50cc884 and ``final.def`` 66b4160be8e1 in both builds), since the fix stage
changed only its checks between the two commits, so the fix too comes back exactly from its base.

The ``rtl`` check under load (review row R10.1): ``signoff run --only rtl`` on release 1.2's layout
beside the base build's routing stage passed in 188 s, with ``patience = 3``. In the release run at
11a52f6 that failed, the check's first read of the RTL ended at 17:26:15 and its optimised read began at
18:06:26 with no comparison left in between, which we read as a 40-minute time-out of the first comparison.

Fix plan and cases
------------------

``make fix-plan`` on this build (from a clean checkout of fee1d35, whose flow files are those of the run)::

  fix plan: 35 sideband registers change their next state from release 1.2's RTL
  fix plan: the base netlist pairs 2329 of 2329 sideband registers by name, 0 unpaired, 0 of them differ from release 1.2's RTL
  fix plan: 2329 of 2329 sideband registers have the new RTL's next state over 4096 register states, 0 differ, 0 unpaired

On release 1.2's unfixed netlist the same comparison finds the 35 registers that differ (``make
fix-plan-case``), and ``make fix-case`` gives the fix stage a base whose gate before ``aux_tx_data[4]``
is an OAI21, on which it stops before any edit::

  Error: fix.tcl, 151 fix: _011556_ is driven by _065869_, a OAI21x1_ASAP7_75t_L, not a AOI21x1

Hand-off
--------

``make handoff`` and ``make handoff-check`` from a clean checkout of 3c41f56 on this build (the hand-off
scripts of that commit read a fix's sign-off correctly) gave 16 of 16 views. The spare list marks the
twelve spares in its ``fix`` column, and its read-back found::

  PASS spares.csv: OpenROAD: 988 listed and 988 in the database (plan 988, 52 groups of 19), 12 wired by a fix as
  listed, 2309 inputs tied, 976 outputs unloaded, 104 flops on their listed clock and region, 988 dont_touch

The PHY-interface table, the trunk report and the read-back record are in ``runs/signoff_09_nak_*``.
``make handoff-check-cases`` caught all 20 planted faults, the two new ones among them (a spare that the
list marks as wired put back on its tie net, and a wired spare whose mark was removed from the list).
A first read-back on the trial build failed six views, since it took the base's ``final.odb`` among
sign-off's inputs for the judged layout. It now takes any ``final.odb`` of the inputs, and then compares the
parasitics and constraints with sign-off's again. One of the planted hand-off cases could not make its bad
database on the fixed layout (OpenDB will not move a pin off a ``dont_touch`` net) and was mended.

Release run
-----------

``signoff run signoff/mstg.toml --release`` from a clean checkout of 2fee545 (which holds this run's
``runs/signoff.csv``) on the same build, with its own output folder, while the hand-off's planted cases, CI
and the fix plan ran beside it::

  PASS  rtl          7 of 7 items passed, 1030 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS mstg: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``rtl`` check took its first read of the RTL and passed under that load, as review row R10.1 asked.

Figures
-------

======================================  ==============================  ==============================
Figure                                  Release 1.2 (signoff_08)        Release 1.3 (signoff_09)
======================================  ==============================  ==============================
setup SS / FF                           +23.6 / +118.4 ps               +23.5 / +118.4 ps
hold FF func / shift, SS                +8.3 / +8.4, +25.6 ps           +8.3 / +8.4, +25.6 ps
PHY outputs setup SS / hold FF          +25.9 / +17.0 ps                +25.9 / +17.0 ps
insertion (latest gated sink, SS)       321.0 ps                        321.0 ps
PHY row window                          65.6 to 97.0 ps                 65.6 to 97.0 ps
skew under each gate                    46.3 to 68.9 ps                 46.3 to 68.9 ps
clock slew own SS / FF; TT              47.1 / 44.5; 29.6 ps            47.2 / 44.5; 29.6 ps
IR drop                                 0.82%                           0.82%
power at the workload, SS               41.42 mW                        41.42 mW
frozen: added, removed, resized, moved  (base)                          0, 0, 0, 0
nets rerouted                           (base)                          37
spares wired                            0                               12 (976 tied and unloaded)
======================================  ==============================  ==============================

Not checked: no silicon exists, and the fix was not tried on a second base. The DRC deck ran on its
sample of windows, as in earlier releases.
