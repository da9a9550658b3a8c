Release 3.0.1: first record build, stopped at the base check
============================================================

Run ``signoff_16_views`` is release 3.0.1's first record build, one ``make signoff SIGNOFF_FLAGS=--record``
at six threads from an empty build folder, in a folder made from commit 118f23c by ``git archive``, with no
file of that folder changed while it ran. It started at 15:47 and the layout was final at 16:58.

Sign-off passed with release 3.0's figures, as the same layout should::

  SIGNOFF PASS mstg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  lock         2 of 2 items passed
  PASS  goals        6 of 6 items passed

==========================  ====================  =================================
Figure                      ``signoff_16_views``  ``signoff_15_base`` (release 3.0)
==========================  ====================  =================================
setup at SS, func           +26.69 ps             +26.69 ps
hold at FF, func and shift  +8.84, +11.74 ps      +8.84, +11.74 ps
power, workload at SS       41.97 mW              41.97 mW
static drop                 0.79%                 0.79%
cell area                   9,981.9 um2           9,981.9 um2
==========================  ====================  =================================

Every own check passed (trunk report, clock slew, shares, SRAM hold, scan shift, worst paths, four-state,
numbered flops, revision pairs). The base check did not compare anything::

  base: no checksum in the run record runs/signoff_15_base.rst

``scripts/base_check.py`` reads a run record's checksums in two forms, a view named with
``: equal, identical bytes (sha256 ...)`` after it, or a view's name as a literal followed by ``sha256``
and the digest, as release 2.0's record gives them. Release 3.0's record quotes them as ``make base-sums``
prints them (``base sums: final.odb sha256 903578ff80a5e7c6``). Compared by hand, ``final.def`` and
``final.v`` have release 3.0's SHA-256 and ``final.odb`` does not. 558 bytes differ, between offsets
1,259,707 and 100,669,630, in lists of object numbers. The routing guides (734,554) and every pin's
preferred access points (257,278) read back from the two databases are the same in content and order. The
stage databases are equal up to ``7_cts.odb`` and ``7_shift.odb``, and differ from ``8_1_grt.odb`` on,
where the stage runs pin access and global routing on six threads. Written alone, the technology and
library part of the two final databases (1,406,984 bytes each) differs in 28 bytes at the same first
offset, so the difference starts in what the database keeps on the library masters, which pin access
fills. The other 530 bytes lie in the block. Which objects they are was not read out.

With the base check able to read release 3.0's record (a fix after this run), it gives for this build::

  base: final.def: equal (sha256 f91a4ecc87737b4c, listed and in the run record)
  base: final.odb: DIFFERS (sha256 3f938ae8c7ed9549, release 3.0 903578ff80a5e7c6)
  base: final.v: equal (sha256 5e35aa2da823ec9c, listed and in the run record)
  base: release 3.0 layout DIFFER (2 of 3 files)

and for release 3.0's own build ``signoff_15_base`` EQUAL, 3 of 3.

A later commit compares the database by its content. ``scripts/odb_canon.py`` writes every instance's
master, place, orientation, placement status and dont_touch flag, every net's types, flag and rule, each
pin's preferred access points, the ports' access points, the guides, blockages, regions and groups, each
section sorted. Its text of this build's ``final.odb`` and of ``signoff_15_base``'s is the same (sha256
dcf4b9351c8dfd0d, 404,062 instances, 70,948 nets, 734,554 guides, 257,278 preferred access points), and a
copy of this build's database with bit 3's buffer moved by one site gives a text that differs on that
instance's line. ``flow/base_3_0.sha256`` gains that digest as ``final.odb.canon``, the base check requires
it with ``final.def`` and ``final.v``, and it reports the database's own bytes without requiring them::

  base: final.odb: bytes differ (sha256 3f938ae8c7ed9549, release 3.0 903578ff80a5e7c6), not required
  base: final.odb.canon: equal (sha256 dcf4b9351c8dfd0d, listed, not in the run record)
  base: release 3.0 layout EQUAL (3 of 3 required files equal)

``make base-check-case`` fails on release 2.0's list and on release 3.0's list with the canonical digest
changed.

While the revision trials ran, the disk of this machine filled up with old build folders, and the trial
script stopped on an empty sign-off report after the set trials of bits 0 to 3 had passed (routes of 593
to 776 s). The folders were removed, and the test views went on. In them the generator gave the development run's
figures (test coverage 96.88%, fault coverage 94.93%, 3,047 patterns, 0.11% aborted), and the gate bench
passed on the RTL and both netlists and failed on its planted cases. The pattern simulation, which
started at 17:28 while the disk was full, matched every compared bit and saw all 523 sampled faults as
classed, but one of its fault-free runs wrote no result (``FAIL: fault-free run 4 ended after 0 of 2
patterns``), so it failed.

By the plan, release 3.0.1 stops at this base check. The next record build runs with the base check
above and with free disk.
