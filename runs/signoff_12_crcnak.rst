Release 2.1: the CRC8 NAK as a metal-only fix on release 2.0
=============================================================

Release 2.1 answers a sideband request whose body CRC8 fails with a NAK of reason 03 and reads
``REVISION`` as 0x00002001. It is the ECO of ``eco/crcnak/`` on release 2.0's routed database, and the
tree stays release 2.0. This run was one ``make signoff SIGNOFF_FLAGS=--record`` at six threads from an
empty build folder, in a folder made from commit 45b3539 by ``git archive``, with no file changed while it
ran. It rebuilt release 2.0 from the tree, checked it against ``flow/base_2_0.sha256``, applied the fix,
and signed off both layouts side by side::

  SIGNOFF PASS mstg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mstg_crcnak: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that renews ``runs/signoff.csv``; the run wrote 16 figures for
``mstg`` (each equal to release 2.0's row) and 17 for ``mstg_crcnak``. Every own check passed on both
layouts: the trunk report in both modes at SS and FF, clock slew, shares, SRAM hold and lead table, scan
shift, worst paths, four-state, numbered flops and the spare list's read-back with the revision pairs. The
fix plan's check passed before and after the edit. The run took 168 minutes (10,051 s): 101 minutes to
release 2.0's final views and the base check, then the base's sign-off and own checks beside the fix
stage (1,008 s), the fixed layout's sign-off and own checks and the fix plan's check.

Base check
----------

The run's base check, the first rebuild of release 2.0 in the same folder as its fix, gave::

  base: final.def: equal (sha256 696d14a6321d9a3a, listed and in the run record)
  base: final.odb: equal (sha256 1967baa2677884fb, listed and in the run record)
  base: final.v: equal (sha256 8e570cd5c2908b9f, listed and in the run record)
  base: release 2.0 layout EQUAL (3 of 3 files)

An earlier rebuild of release 2.0 from an export of 0348a1b in an empty folder (run ``base_12_rebuild``,
95 minutes beside other runs) was EQUAL on the same three views. It is the first build of one commit to be
compared with release 2.0's record, which had three ECO scripts put into its export while it ran (review
row R14.7).

The fix
-------

The fix stage found its points by query from named registers and nets, as *Release 2.1 metal-only fix*
gives them, and wired 15 spares of the sideband's groups 44 and 46, one of them the flop that holds
``reply_crc``::

  fix: accept _026804_ has 4 loads toward the reply registers and 5 toward the counters
  fix: 15 spares wired: u_sideband.spare_g44_INVx2_1 u_sideband.spare_g44_BUFx2_0 u_sideband.spare_g44_NAND3x1_0 ...
  fix: 37 nets to route again, 2 nets removed (u_sideband.spare_g46_SDFHx1_0_q, u_cfg.g_revision\[0\].u_bit.tie_high)
  fix: 2 nets outside the fix moved in the detailed route: _006785_, _057786_
  fix: detailed route left 0 violations

Before the edit, ``make fix-plan``'s check on release 2.0's netlist found the accept net ``_026804_`` to be
the enable of ``answered`` and ``dropped`` as well (review row R14.6), so the five counter loads moved to a
net that is release 2.0's accept. After the fix, its check of the fixed netlist against the patched RTL
gave::

  fix plan: 2873 of 2873 registers of the sideband and u_cfg have the patched RTL's next state over 8192 register states, 0 differ, 0 unpaired
    reply_crc paired with flop u_sideband.spare_g46_SDFHx1_0
  fix plan: PASS

The development builds that led to this wiring are described in *Release 2.1 metal-only fix*: the first
layout's slew on ``crc8_good`` (350 ps against 320 ps), the flop's QN net named after the register, with
which ``equiv`` or ``rtl`` failed in either polarity, and two ways of holding the other wires through the
detailed route, which left M3 corner-spacing markers or moved hundreds of wires at the border of the held
region. The router moves two wires of other nets to reach the H pin of revision bit 0's TIEHI, which drove
no wire in the base. The stage lists them, and ``[frozen]`` excepts them with the 36 routed nets.

Hold on the new paths
---------------------

The sideband runs on auxclk (10 ns), so setup on the new paths has some 8 ns to spare at SS. Hold was
measured at FF on every path through a net of the fix, on the fix's own extraction (``fix/timing.txt``):

============================================  ==========  ===============================
Path                                          Hold at FF  Endpoint
============================================  ==========  ===============================
``reply_crc`` flop, SI (``crcnak_crc8_bad``)  +81.4 ps    ``spare_g46_SDFHx1_0/SI``
``reply_crc`` flop, SE (``crcnak_accept``)    +96.1 ps    ``spare_g46_SDFHx1_0/SE``
``reply_crc`` flop, D (its own state)         +24.1 ps    ``spare_g46_SDFHx1_0/D``
the reason and the reply byte                 +63.3 ps    ``aux_tx_data[1]_reg/D``
the counters' accept                          +142.8 ps   ``answered[1]_reg/D``
``reply_port[3]``                             +112.1 ps   ``reply_port[3]_reg/D``
the length bits' QN nets                      +40.4 ps    ``body_length[0]_reg/SI``
``_006785_``, moved by the router             +23.8 ps    ``u_slot_mux.share[47]_reg/SI``
every net of the fix (31 with paths)          +23.8 ps    as above
============================================  ==========  ===============================

The worst functional hold of the block at FF stays +8.0 ps on an SI pin of the response FIFO, as in
release 2.0, and sign-off's shift-mode hold at FF is +1.8 ps (release 2.0: +1.7 ps), on
``host_rsp_tdata[61]``.

Figures
-------

Both layouts' figures are from this run, release 2.0's base as rebuilt here (equal to run
``signoff_11_base``'s in every figure of ``runs/signoff.csv``) and the fixed layout.

=============================================  ==========================  ==========================
Figure                                         Release 2.1 (fixed)         Release 2.0 (base)
=============================================  ==========================  ==========================
cells added, removed, resized, moved           0, 0, 0, 0                  (base)
spares wired, nets routed or moved             15, 38                      (base)
``REVISION`` read by the bench                 0x00002001 (8,193)          0x00002000
setup at SS and FF                             +7.3 ps, +118.2 ps          +7.3 ps, +118.2 ps
hold at FF, func and shift                     +8.0 ps, +1.8 ps            +8.0 ps, +1.7 ps
hold at SS, func and shift                     +25.7 ps, +20.8 ps          +25.7 ps, +17.2 ps
latest lclk insertion, SS                      319.4 ps                    319.1 ps
PHY row, SS                                    65.4 to 94.0 ps             65.4 to 94.0 ps
skew under the regional gates, SS              40.7 to 68.9 ps             40.7 to 68.7 ps
SRAM lead, tile and queue write pins           11.6 to 19.5 ps             11.6 to 19.3 ps
SRAM lead, SDP pin; queue read pins            14.4 ps; 146.0 to 186.6 ps  14.4 ps; 146.0 to 186.6 ps
SRAM input hold at FF, buffers                 16.5 ps, 987                16.5 ps, 987
clock slew, SS and FF (own check)              43.3 ps, 42.7 ps            43.2 ps, 42.6 ps
gated lclk flops, SLVT logic cells             77.4%, 3.2%                 77.4%, 3.2%
static IR drop                                 0.93%                       0.93%
power at the workload, SS                      41.51 mW                    41.51 mW
logic cells, registers, placed cells           57,885, 11,565, 67,377      57,877, 11,564, 67,377
mutants, coverage                              28 of 30, 20 of 20; 100%    28 of 30, 20 of 20; 100%
=============================================  ==========================  ==========================

On the fixed layout the trunk report's insertion, skew and lead figures differ from the base's by 0.1 to
0.3 ps, and its clock slew by 0.1 ps.

Release run and hand-off
------------------------

``signoff run signoff/mstg_crcnak.toml --release`` on this build gave SIGNOFF PASS mstg_crcnak, 30 passed,
with ``record`` 19 of 19 (1,484 s). ``make handoff`` of the fixed layout (``HANDOFF_FLOW=build/eco/crcnak/flow``,
``HANDOFF_FINAL_SCRIPT=eco/crcnak/fix_final.tcl``, ``HANDOFF_FIX_NAME=crcnak``, ``REVISION_METAL=01``,
``HANDOFF_SIGNOFF=build/signoff/mstg_crcnak``, ``HANDOFF_COMMIT=45b3539``) wrote 16 views in 631 s, and
``make handoff-check`` read them back with 16 PASS lines and no FAIL (324 s), the spare list with 15 spares
wired by the fix as listed and metal revision 8'h01. ``make handoff-check-cases`` caught 22 of 22 planted
faults on this layout (423 s). The PHY table, the trunk report and the read-back record are in
``runs/signoff_12_crcnak_phy_timing.rst``, ``runs/signoff_12_crcnak_trunk_report.txt`` and
``runs/signoff_12_crcnak_handoff_check.txt``. The pictures in ``runs/`` (layout, spares, revision pairs with
metal revision 8'h01, and the fix's wiring) are of this build.

What is open
------------

DRC draws. ``make drc-fix-seeds`` ran 20 further draws of sign-off's deck on the development build of
the fix, whose ``final.odb``, ``final.def`` and ``final.v`` are byte-identical to this run's (its GDS differs
only in KLayout's date records). Each draw passed with no judged marker. Together they checked 23 of the 30
windows that hold a pin or via of the 39 changed or moved nets, and this run's own draw adds none of the
rest::

  drc fix windows: FAIL: 23 of 30 windows with a pin or via of the 39 changed nets checked by 20 draws; unchecked 5,8 5,9 5,10 8,10 5,11 8,11 9,11
    unchecked 5,8: 51% SRAM; _000016_ (0 pins, 1 via), _008870_ (0 pins, 1 via), _008872_ (0 pins, 3 vias), _008873_ (0 pins, 3 vias), u_sideband.crcnak_crc8_fault (0 pins, 1 via)
    unchecked 5,9: 51% SRAM; _000006_ (0 pins, 3 vias), _008870_ (0 pins, 2 vias), _008872_ (0 pins, 2 vias), _026804_ (1 pin, 0 vias), _048048_ (0 pins, 1 via)
    unchecked 5,10: 51% SRAM; _008872_ (0 pins, 4 vias), _008873_ (0 pins, 4 vias), _048048_ (0 pins, 5 vias)
    unchecked 8,10: 90% SRAM; u_sideband.crcnak_accept (0 pins, 3 vias), u_sideband.crcnak_crc8_bad (0 pins, 1 via)
    unchecked 5,11: 51% SRAM; _000006_ (0 pins, 2 vias), _008870_ (0 pins, 2 vias), _008872_ (0 pins, 2 vias), _008873_ (0 pins, 4 vias), _048048_ (0 pins, 2 vias), net8668 (1 pin, 4 vias), u_sideband.crcnak_crc8_fault (0 pins, 2 vias)
    unchecked 8,11: 90% SRAM; net8668 (0 pins, 1 via), u_sideband.crcnak_accept (0 pins, 4 vias), u_sideband.crcnak_crc8_bad (0 pins, 2 vias)
    unchecked 9,11: 0% SRAM; net8668 (0 pins, 6 vias)

These seven windows stay unchecked, as the plan allows after twenty draws. Routing's own check of the fixed
layout found no violation, and LVS traced the GDS's metal and vias to the cells' pins.

Other items:

- The router moved two wires of other nets, ``_006785_`` and ``_057786_``, to reach revision bit 0's TIEHI.
- The flop that holds ``reply_crc`` is off the scan chains, and no test-coverage figure is computed.
- The flop's QN net has a name of its own, not the register's (review row R14.4).
- What only a new base can mend stays: the worst setup path at SS (+7.3 ps, stream 0's ``aligned_bits``
  select, one buffer driving 75 loads), the ECO round's 807 hold buffers with every signal net routed again,
  and shift-mode hold of +1.8 ps at FF on ``host_rsp_tdata[61]``.
