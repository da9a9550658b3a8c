Release 1.4: release 1.3's fix as an ECO on the tree's layout
=============================================================

Release 1.4 keeps release 1.3's function and layout and puts the fix into the form that the requirements
give for an ECO. The tree is release 1.2's design, and ``eco/nak/`` holds the fix as patches, scripts and
make rules, with its own sign-off configuration. This run was one ``make signoff SIGNOFF_FLAGS=--record``
at six threads from an empty build folder, in a folder made from commit 114119d by ``git archive``, so with
no ``.git`` and no history. It built release 1.2's layout from the tree, compared it with the checksums
of run ``signoff_08_spares``, applied the ECO, signed off both, and ran the project's own checks on the
ECO's layout::

  SIGNOFF PASS mstg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mstg_nak: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

No step needed the history. The whole run took 130 minutes (7,776 s): the base 61, the ECO 11, sign-off
of the base 20 and of the ECO 20, and the own checks 17. The commits after 114119d up to the release
commit change no stage of this build (documents, the run record, a comment in the hand-off's make file
and the name of a make variable in the read-back's record).

The base
--------

``make final`` built release 1.2's routed database from the tree (release 1.2's ``rtl/``, ``tb/``,
``model/`` and flow scripts), and the base check compared it with the recorded checksums, with no use of
git::

  base: final.def: equal (sha256 a3f69ffc78894c2f, listed and in the run record)
  base: final.odb: equal (sha256 b1b098b50a209bd8, listed and in the run record)
  base: final.v: equal (sha256 873f0074dee1f95f, listed and in the run record)
  base: release 1.2 layout EQUAL (3 of 3 files)

``signoff/mstg.toml`` signed off that database as the design that the tree's RTL describes: SIGNOFF PASS
``mstg`` with 28 checks passed, the lock compared, and release 1.2's figures (setup +23.6 ps at SS and
+118.4 ps at FF, hold +8.3 ps func and +8.4 ps shift at FF, power 41.42 mW, IR drop 0.82%).

The ECO
-------

``make eco-nak-copy`` copied ``rtl/``, ``model/`` and ``tb/`` to ``build/eco/nak/src`` and applied the
three patches without fuzz, and the copy was synthesized with the tree's script (57,815 logic cells,
11,566 flops, as release 1.3's changed RTL). The fix stage (``eco/nak/fix.tcl``) read the base that passed
its check::

  fix: 12 spares wired: u_sideband.spare_g43_INVx2_0 ... u_sideband.spare_g49_AO22x1_0 u_sideband.spare_g46_AO22x1_0
  fix: 37 nets to route again
  fix: detailed route left 0 violations
  fix report: func: fixed ss setup WNS 23.5 ps, TNS 0.0 ps, hold WNS 25.6 ps, TNS 0.0 ps
  fix report: func: fixed ff setup WNS 118.4 ps, TNS 0.0 ps, hold WNS 8.2 ps, TNS 0.0 ps
  fix report: func ff hold through the fix's nets, worst slack 72.0 ps at u_sideband.msg_layout[1]_reg/D

The stage took 468 s, and the final views 23 s. They are release 1.3's byte for byte (``make
eco-nak-same``)::

  base: final.def: equal (sha256 66b4160be8e12657, listed and in the run record)
  base: final.odb: equal (sha256 1a79a50cc884ecc9, listed and in the run record)
  base: final.v: equal (sha256 150e21ea4bcb3153, listed, not in the run record)
  base: release 1.3 layout EQUAL (3 of 3 files)

``signoff/mstg_nak.toml`` judged the ECO's layout with its ``[frozen]`` table (start: the tree's base
database) and the fix's goals::

  PASS  frozen       24 of 24 items passed, 205 s
  PASS  equiv        6 of 6 items passed, 813 s
  PASS  rtl          7 of 7 items passed, 920 s
        note: not a full proof: 1 of 36173 compare points rest on 20000 random cycles (u_sideband.msg_length[5])
  PASS  goals        7 of 7 items passed, 0 s
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 37

The ``design``, ``bench``, ``mutants`` and ``coverage`` checks ran on the patched copy (17 of 17 bench
items, mutants 27 of 30 and 20 of 20 in control logic, 100% of lines and branches). The ``rtl`` check's
one register on random cycles is the one of releases 1.2 and 1.3. Every project check passed on the
ECO's layout: the trunk report in both modes at both corners, the clock slew (worst 47.2 ps at SS and
44.5 ps at FF over 14,910 pins), the gated share (77.5%) and the SLVT share (3.0%), the SRAM hold report,
the scan shift through the eight chains with the PHY outputs at 0 on all 2,078 shift edges, the worst
paths (setup +23.477 ps at SS in func, hold +8.283 ps func and +8.410 ps shift at FF) and the four-state
check of the patched copy.

Before this run, the ECO was tried on a build of the project's working copy whose flow folder was a copy
of the release 1.3 record build's base, which make took as up to date. ``signoff run
signoff/mstg_nak.toml --only design,bench,frozen,equiv,rtl,goals`` passed every check but ``goals``, whose
die-area goal needs a figure that only a full run measures. CI (``.ci/run`` on a clean clone of 114119d
with an empty HOME) passed in 737 s.

DRC windows of the fix (review row R12.2)
-----------------------------------------

``make drc-windows`` read the 61 window clips (``window*.gds``) from the ``drc`` folder of the ECO's
sign-off and looked up each routed segment and via landing of the fix's 37 nets in them. A segment
counts where a shape of its metal layer in a clip covers its middle::

  drc windows: u_sideband.nak_link_first: 30 of 30 segments in checked windows (window9, window45)
  drc windows: u_sideband.nak_tx_byte0: 39 of 86 segments in checked windows (window13, window28, window45)
  drc windows: u_sideband.nak_refused: 0 of 11 segments in checked windows (none)
  drc windows: 25 of 37 nets have wire in the 61 checked windows; 556 of 1786 segments

So sign-off's deck checked part of the wiring of 25 of the 37 nets (556 of their 1,786 segments, in
windows 8, 9, 13, 28 and 45), with 0 judged markers. The other 12 nets (``_000005_``, ``_000014_``,
``_008876_``, ``_026781_``, ``_026788_``, ``u_sideband.nak_length0``, ``nak_length0_right_n``,
``nak_port_kept_n``, ``nak_refused``, ``nak_request_port3``, ``spare_g43_low_129`` and
``spare_g43_low_130``) lie in no checked window, and were checked by the detailed router alone (0
violations). The same lookup on the clips of release 1.3's sign-off gave the same 25 nets and 556
segments, since the layout and the draw are the same. On a list with a net that the layout does not have,
the script fails (``make drc-windows-case``)::

  drc windows: FAIL: no routed wire in build/eco/nak/flow/final.def for u_sideband.no_such_net

As a check of the lookup, five nets chosen from the DEF for a segment inside window 0 were all found in
the checked windows (209 of their 418 segments).

After the record, sign-off's own deck was run on five further draws of windows on the same build, each
by ``signoff run signoff/mstg_nak.toml --only drc --seed N -j 4`` with its own output folder (seeds 1 to
5, by hand from an export of 2bb4e89, three and two at a time, 9 to 10 minutes each). The same commands
are now ``make drc-seeds``, which gave seed 1's line again from an export of 98275d3 (548 s). Every draw
passed with 0 judged markers, and the lookup gave::

  seed 1: 7 of 37 nets have wire in the 61 checked windows; 191 of 1786 segments
  seed 2: 28 of 37 nets have wire in the 61 checked windows; 944 of 1786 segments
  seed 3: 29 of 37 nets have wire in the 61 checked windows; 746 of 1786 segments
  seed 4: 23 of 37 nets have wire in the 61 checked windows; 644 of 1786 segments
  seed 5: 26 of 37 nets have wire in the 61 checked windows; 784 of 1786 segments

Over the record's draw and the five seeds (366 windows drawn, some of them more than once), every one of
the 37 nets has wire in a checked window, and 1,743 of the 1,786 segments lie in at least one. The other
43 segments (of ``_000014_``, ``_008876_`` and ``_025459_``) were checked by the detailed router alone.

Hand-off
--------

``make handoff HANDOFF_COMMIT=114119d``, ``make handoff-check`` and ``make handoff-check-cases`` in the
exported folder of this run, on its build, took the ECO's layout (``HANDOFF_FLOW`` is the ECO's flow folder
by default). The folder has no history, so the manifest's commit came from ``HANDOFF_COMMIT``; without
it, ``make handoff`` stops. The read-back passed 16 of 16 views and caught all 20 planted faults::

  PASS MANIFEST: 16 views as listed, database 1a79a50cc884 (0 s)
  PASS spares.csv: OpenROAD: 988 listed and 988 in the database (plan 988, 52 groups of 19), 12 wired by a fix as
  listed, 2309 inputs tied, 976 outputs unloaded, 104 flops on their listed clock and region, 988 dont_touch (3 s)
  handoff check: 16 passed, 0 failed (296 s)
  handoff check cases: 20 passed, 0 failed

The PHY-interface table, the trunk report and the read-back record are in ``runs/signoff_10_eco_*``. The
spare picture (``runs/mstg_spares.png``) now has its legend clear of the east pins (review row R12.3). The
layout picture and the fix picture came out the same bytes as release 1.3's, as the layout is the same.
``make fix-plan`` on this build found the same 35 changed registers and passed the fixed netlist against
the patched copy (2,329 of 2,329 sideband registers).

Release run
-----------

``signoff run signoff/mstg_nak.toml --release`` in a folder exported from commit 2bb4e89 (which holds
this run's ``runs/signoff.csv``), on this run's build with an output folder of its own, while the
project's own checks and the hand-off ran beside it (1,247 s)::

  PASS  frozen       24 of 24 items passed, 225 s
  PASS  rtl          7 of 7 items passed, 948 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS mstg_nak: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

======================================  ==============================  ==============================
Figure                                  Release 1.3 (signoff_09)        Release 1.4 (signoff_10)
======================================  ==============================  ==============================
base                                    rebuilt from the history        built from the tree, no git
base sign-off                           (none)                          SIGNOFF PASS ``mstg``, 28 passed
fix sign-off                            ``mstg``, 29 passed             ``mstg_nak``, 29 passed
final.odb / final.def / final.v         1a79a50c / 66b4160b / 150e21ea  the same bytes
setup SS / FF                           +23.5 / +118.4 ps               +23.5 / +118.4 ps
hold FF func / shift, SS                +8.3 / +8.4, +25.6 ps           +8.3 / +8.4, +25.6 ps
clock slew own SS / FF; TT              47.2 / 44.5; 29.6 ps            47.2 / 44.5; 29.6 ps
IR drop                                 0.82%                           0.82%
power at the workload, SS               41.42 mW                        41.42 mW
frozen: added, removed, resized, moved  0, 0, 0, 0                      0, 0, 0, 0
nets rerouted                           37                              37
fix's nets in checked DRC windows       (not read)                      25 of 37 (37 with five seeds)
======================================  ==============================  ==============================

Not checked: no silicon exists, and the fix was not tried on a second base. The record's DRC draw leaves
12 of the fix's nets outside its windows; five further draws cover wire of all 37, but 43 of the 1,786
segments lie in no drawn window.
