Release 3.0: the record build with bit buffers
==============================================

Run ``signoff_15_base`` is the record build of release 3.0 from commit dcb3160, one ``make signoff
SIGNOFF_FLAGS=--record`` at six threads from an empty build folder, in a folder made from that commit by
``git archive``, with no file changed while it ran. It gave SIGNOFF PASS for ``mstg`` (28 checks passed,
the lock compared, ``signoff/pending`` empty, the goals among them) and every own check passed.
``make base-sums`` wrote::

  base sums: final.odb sha256 903578ff80a5e7c6
  base sums: final.def sha256 f91a4ecc87737b4c
  base sums: final.v sha256 5e35aa2da823ec9c
