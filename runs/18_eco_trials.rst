Run 18: ECO trials on the 12-tap layout
=======================================

We ran the two ECO stages once each on a copy of the final 12-tap layout
of run 14 (114 spare groups from the place stage, setup +0.236 ns and hold
+0.101 ns in the flow's report). Each stage read the copy as ``ECO_BASE``
and wrote a folder of its own, with four threads and one router session at
a time. Neither change goes into the release. The trials only show that the
stages, their GDS, the proofs and the base-layer check work on this layout.
No script needed a change for 12 taps.

All slacks here are the flow's own, from its extraction with sign-off's
wire scaling of 1.12 and 0.88, as in the route stage.

Timing ECO
----------

The worst ``clk`` setup path runs from ``u_core_reset.u_sync.q`` through
the core reset tree into the write logic of ``u_csr.pilot_word[1][0]``,
with two hold delay cells on the way. Between them, a ``nor2_1`` and two
``inv_1`` drive 7 and 8 loads, with slews up to 0.227 ns. We upsized those
three cells and left both delay cells alone, because they carry the hold
margin at the fast corner:

::

    resize _172970_ sg13g2_nor2_2
    resize _172971_ sg13g2_inv_4
    resize rebuffer10947 sg13g2_inv_4

``make eco-timing eco-gds eco-equiv`` ran with this change list. A timing
session on the old parasitics had predicted +0.559 ns at the endpoint. The
rerouted wires and the larger input load on ``_172969_`` give +0.516 ns.

======================================  ===========  ===========
figure                                  before       after
======================================  ===========  ===========
setup at ``pilot_word[1][0]`` (ns)      +0.236       +0.516
hold at ``pilot_word[1][0]`` (ns)       +0.450       +0.449
worst hold through changed cells (ns)   +0.479       +0.448
worst setup slack (ns)                  +0.236       +0.242
worst hold slack (ns)                   +0.101       +0.101
cells added, resized, moved             \-           0, 3, 2
fill cells not put back, new            \-           4, 2
nets rerouted                           \-           5
router violations, antennas             0, 0         0, 0
design area (um2)                       2,999,444    2,999,459
======================================  ===========  ===========

The worst setup path is now the next one in the base report, from
``u_rls.u_seq.sc[12]`` to ``u_rls.g_lane[1].u_lane.c_im[18]``. The
legalizer moved the NOR and one inverter by 10 um at most.

::

    cells_resized 3 _172970_ _172971_ rebuffer10947
    cells_moved 2 _172970_ rebuffer10947
    nets_rerouted 5 _024551_ _024552_ _024553_ net10947 net18010

The ECO netlist is proved equal to the base netlist register by register,
with 14,352 registers paired (the 228 spare flops are in both). The stage
took 26 s at 2.4 GB, of which detailed routing took 3.9 s and extraction
5.9 s. The GDS took 15 s and the proof 7 s with both netlists written.

Functional ECO
--------------

The change reads ``STATUS.ACQUIRED`` inverted, in a copy of
``rtl/csr_block.sv`` outside the repository:

::

    A_STATUS: read_data = {22'd0, target, state, role1, role0, source, ~acquired};

``make synth`` with that copy in place of the repository's file gave
161,955 cells and 14,097 registers in 16 s, and ``make equiv`` proved the
netlist equal to the changed RTL in 32 s.

In the layout, ``u_fade.acquired`` drives ``_158604_/B1`` (an
``a22oi_1``), which reaches only ``u_csr.rsp_rdata[0]``. Its other loads
feed the capture unit and the scan link into
``u_rls.g_lane[1].u_lane.prod_ii[2]``, and these must keep the true value.
The stage took the nearest free spare inverter, ``spare_2_inv_2_3``, 113 um
from that gate:

::

    spare inverter sg13g2_inv_2 _158604_
    connect inverter A u_fade.acquired
    connect inverter Y eco_acquired_n
    connect _158604_ B1 eco_acquired_n

``make eco-function eco-gds eco-base-layers`` followed, and then
``eco-equiv`` twice, against the base netlist and, with ``ECO_REFERENCE``,
against the changed RTL's netlist.

================================================  ========================================
check                                             result
================================================  ========================================
cells added, removed, resized, moved              none
nets rerouted                                     3
router violations, antennas                       0, 0
worst setup and hold slack (ns)                   +0.236 and +0.101, as before
base layers against the base                      PASS (328,640 placements, 208 cells)
ECO netlist against the base netlist              NOT-EQUIVALENT at ``u_csr.rsp_rdata[0]``
ECO netlist against the changed RTL's netlist     EQUIVALENT (14,124 paired, 228 spares)
================================================  ========================================

::

    nets_rerouted 3 eco_acquired_n spare_2_tielo_0_net u_fade.acquired
    PASS base layers: same cells in the same places, same base-layer shapes

Against the base netlist, the proof found one difference, at the data
input of ``u_csr.rsp_rdata[0]`` within one cycle, and named ``_158604_``
as the suspect cell. Its counterexample reads address 0x024, which is
STATUS. Against the changed RTL's netlist, the 228 spare flops are left
unpaired, since synthesis has none.

The spare and its wire add 0.03 pF to ``u_fade.acquired``:

==============================================  ==========  ==========
path                                            before      after
==============================================  ==========  ==========
setup, ``acquired`` to ``rsp_rdata[0]`` (ns)    +3.784      +3.577
hold, ``acquired`` to ``rsp_rdata[0]`` (ns)     +0.529      +0.575
worst setup from ``acquired`` (ns)              +1.146      +1.054
worst hold from ``acquired`` (ns)               +0.215      +0.237
==============================================  ==========  ==========

The stage took 20 s at 2.4 GB (detailed routing 2.7 s). The GDS took 16 s,
the base-layer check 16 s and the two proofs 7 and 8 s.

The base-layer check failed on a bad input, as it should. Run on the timing
ECO's GDS against the base, it reports 12 differences, among them:

::

    stowage_eq: sg13g2_nor2_1 at r180 146880,1742580 is gone
    stowage_eq: sg13g2_nor2_2 at r180 146880,1742580 is new
    FAIL base layers: 12 differences

What was not run
----------------

- No sign-off check was run on either ECO layout. Slack, electrical, drc,
  lvs and gatesim are untried after an ECO, and all slacks above are the
  flow's.
- The changed netlist was not simulated. The function change rests on the
  two proofs alone.
- The flow's report lists one port above its slew limit
  (``axi_rdata[21]``, 1.08 ns against 1.00 ns) in the base and after both
  ECOs. The trials left it as it was.
- The pin swap and the run without a change list, which were tried on the
  24-tap layout, were not repeated here.
