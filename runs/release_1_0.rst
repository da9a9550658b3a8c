Release 1.0
===========

Release 1.0 is the layout of run ``signoff_06_release``: the routed database of commit 0da2ff0, built with
``make final`` at six threads, judged by ``make signoff`` from a clean checkout of bb61ead, and handed off
with ``make handoff`` and ``make handoff-check``. Between bb61ead and the release commit only documents,
run records and the comments and one message of the read-back script changed, so every stage stamp of the
flow matched and nothing was rebuilt.

The release run was made from a clean checkout of commit 9469fde on that build::

  signoff run signoff/mstg.toml --release --out build/signoff/release

and gave::

  SIGNOFF PASS mstg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the lock compared, both goals met (77.576 Gb/s, die area 29,091 µm²) and the ``record`` check
comparing all 18 recorded figures with ``runs/signoff.csv`` (18 of 18 within its bounds). Its figures equal
those of ``signoff_06_release``: setup +15.9 ps and hold +6.3 ps at the worst corner and mode, power
63.5 mW, cell area 9,635.2 µm², wire length 413,359 µm.

CI (``.ci/run`` on a clean clone of 9469fde, with an empty home folder) passed in 14 min 16 s:
``ci: 6 passed, 0 failed``.

Nothing is open at sign-off. The known weaknesses are listed in the README under *Open items*.
