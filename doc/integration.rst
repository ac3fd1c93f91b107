Stowage-EQ integration notes
============================

Stowage-EQ is hardened as one flat block on IHP SG13G2. Its outline is an L,
a 3:2 bounding box less the north-east 40% by 40%, where the digital front
end that drives the samples is placed. The samples and the branch-loss
strobe enter on the two notch edges, symbols leave on the south edge towards
carrier recovery, and the configuration bus sits on the west edge. The
functions of the ports and registers are given in "Stowage-EQ interface".

Ports and budgets
-----------------

Every data input passes a register at its pin, and every output is driven by
a register of its own clock. The AXI channel inputs are the exception, as
they go straight into the slave's handshake logic. The budgets below are the
specification's. An input budget is the external delay from the clock edge
at the block's pin to the data at the input pin, and an output budget is the
time that the chip needs after the output pin.

==========================  =======================================================  ========  =====================================  ==========
interface                   ports                                                    clock     edge                                   func
==========================  =======================================================  ========  =====================================  ==========
samples, branch 0           ``smp0_i[9:0]``, ``smp0_q[9:0]``                         ``clk``   west-facing notch edge                 in 2.7 ns
samples, branch 1           ``smp1_i[9:0]``, ``smp1_q[9:0]``                         ``clk``   north-facing notch edge                in 2.7 ns
sample control              ``smp_valid``, ``smp_pilot``                             ``clk``   inner notch corner                     in 2.7 ns
branch loss                 ``loss_strobe``, ``loss_branch``                         ``clk``   inner notch corner                     in 3.0 ns
symbols                     ``sym_valid``, ``sym_i[11:0]``, ``sym_q[11:0]``,         ``clk``   south                                  out 3.3 ns
                            ``sym_branch``, ``sym_fade``
configuration               AXI4-Lite ``axi_aw*``, ``axi_w*``, ``axi_b*``,           ``aclk``  west                                   6.0 ns
                            ``axi_ar*``, ``axi_r*``, and ``irq``                                                                      each way
core clock and reset        ``clk``, ``rst_n``                                                 inner notch corner
AXI clock and reset         ``aclk``, ``aresetn``                                              west
test                        ``scan_en``, ``scan_mode``, ``scan_in[29:0]``,           both      west                                   see Scan
                            ``scan_out[29:0]``
==========================  =======================================================  ========  =====================================  ==========

All budgets hold at the slow corner (1.08 V, 125 C) with a setup uncertainty
of 200 ps and a hold uncertainty of 50 ps. Hold is checked with an external
delay of 0. The block was timed with every input driven by an
``sg13g2_buf_2`` and every output loaded with 20 fF. A chip driver that is
weaker, or a load that is larger, must be checked with the block's timing
model.

Clocks
------

``clk`` runs at 150 MHz (6.666 ns) and ``aclk`` at 75 MHz (13.332 ns). The chip
must derive ``aclk`` from the same source as ``clk`` by division by two, so
that every rising edge of ``aclk`` coincides with a rising edge of ``clk`` at
the block's pins. The block is timed with both edges at their pins at the
same instant, and the request and response between the two domains cross on
paths of one ``clk`` period. Any offset that the chip adds between the two
pins therefore comes off those paths and must be checked at chip level.

The AXI ports and ``irq`` are timed against ``aclk``. A master clocked by
``clk`` must launch and capture them only at the ``clk`` edges that coincide
with ``aclk`` rises.

``clk`` enters at the inner notch corner, near the centre of mass of the L,
and ``aclk`` on the west edge. Both trees are built inside the block.

Resets
------

``rst_n`` and ``aresetn`` are active low and may be asserted and released
asynchronously at the pins. Each passes a two-stage synchronizer in its own
domain, so both clocks must run while a reset is asserted, or the reset is
not seen.

- Each reset must be held low for at least 8 ``clk`` cycles (4 ``aclk``
  cycles), alone or together with the other.
- The internal resets end 2 cycles of their own clock after the pin is
  released.
- The first AXI access may start at the first ``aclk`` edge after release,
  and is taken once the slave shows READY.
- ``rst_n`` alone clears the whole block and closes the AXI channels.
  ``aresetn`` alone resets only the AXI slave, and samples, symbols,
  registers and training go on.

In functional mode ``scan_en`` and ``scan_mode`` must be held at 0.

Power
-----

The block's supply pins are its VDD and VSS straps on TopMetal1, which run
north to south over the whole L. TopMetal2 is left free over the block for
the chip's power and routing. The notch has no power.

The static drop limit is 3% on each rail and belongs to the block alone.
The chip's own drop down to the TopMetal1 straps adds to it, so the chip
must budget its share above the block's measured figure.

We analyse the drop with an assumed chip feed pattern:

- TopMetal2 straps run east to west over the L.
- VDD straps lie at ``y = 25 + 100k`` um and VSS straps at ``y = 75 + 100k`` um
  (``k = 0, 1, ...``), measured from the block's south edge.
- Every crossing of a chip strap with a block TopMetal1 strap of the same net
  is an ideal source at the nominal supply.

A chip whose feed is sparser than this must repeat the analysis with its
own pattern.

=======  ======  =======================
rail     limit   measured drop (run 11)
=======  ======  =======================
VDD      3%      0.169% (2.03 mV)
VSS      3%      0.153% (1.83 mV)
=======  ======  =======================

The figures are at 253.3 mW, the typical corner's power on the workload
run. Fed only over the block's own TopMetal1 pins, the drop is within
0.03 mV of these, because TopMetal1 adds little resistance. Most of the
drop lies in the Metal1 rails and their via stacks.

Scan
----

Scan replaces every flop, and the chains are stitched by location in the
layout. There are 30 chains of at most 700 flops each. Chains 0 to 28 run on
``clk`` and chain 29 on ``aclk``, so ``scan_in[29]`` and ``scan_out[29]``
belong to the ``aclk`` domain.

==============  =====  ======  =================================================
port            dir    width   function
==============  =====  ======  =================================================
``scan_en``     in     1       shift enable, also the test enable of every clock
                               gate
``scan_mode``   in     1       test mode, holds both internal resets released
``scan_in``     in     30      chain inputs
``scan_out``    out    30      chain outputs
==============  =====  ======  =================================================

In shift mode ``scan_en`` and ``scan_mode`` are held at 1 and both clocks run
at 25 MHz (40 ns), with a budget of 10 ns each way on every port. The scan
ports have no pin register and are in no chain, and no chain ends on a
synchronizer's first stage. There is no memory BIST, and the SRAMs' BIST
pins are tied off inside the block.

Hand-off views
--------------

``make views`` writes the block's views from the routed database into
``build/views`` (``FLOW_DIR`` and ``VIEWS_DIR`` choose other folders), and
``make check-views`` checks them against the routed DEF. A view is written
again only when its scripts, the func constraints or the layout change.

===============================  ==================================================================
file                             content
===============================  ==================================================================
``stowage_eq.gds``               the streamed layout
``stowage_eq.lef``               abstract with the L as its outline
``stowage_eq.v``                 netlist without filler and decap cells
``stowage_eq_CORNER.lib``        timing model of one corner
``stowage_eq_CORNER.spef``       parasitics of one corner
``stowage_eq.sdc``               the func mode's constraints
===============================  ==================================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.
The SRAMs' fast view is characterized at -55 C, and the fast timing model
uses it.

- The abstract's SIZE is the bounding box, 3116.16 by 2086.56 um. The
  router's abstract blocks every layer over the notch, so we cut those
  obstructions back to the L and give the exact outline as a polygon on the
  OVERLAP layer, equal to the DEF's DIEAREA. The notch is free on every
  layer. The signal pins are on Metal2 and Metal3, and VDD and VSS are
  POWER and GROUND pins made of the TopMetal1 straps.
- Each timing model is written in a session with only its corner loaded.
  With two corners loaded, the fast model took the slow corner's minimum
  period (6.75 ns for 2.83 ns on ``clk``), and a tool may also mix the
  corners' clock-to-output, which hides hold misses at the chip.
- The models are made from the func mode without its input driving cells,
  because the model would count the ``sg13g2_buf_2`` into every arc and the
  chip adds its own drivers. All other constraints are those of the func
  mode.
- The models contain the block's clock tree latency, so the chip must time
  them with propagated clocks.
- The kit's extraction rules hold one nominal model. As in sign-off, the
  slow SPEF carries 12% more capacitance and the fast SPEF 12% less, set by
  its capacitance unit. Resistance is nominal at every corner.
- The netlist keeps the antenna diodes, because they hang on signal nets
  that the SPEF describes and the layout contains them.
- ``stowage_eq.sdc`` is the func mode as the slow corner's session writes it,
  with the driving cells. Its port budgets refer to a register clock pin
  inside the block, so it is read with the block's netlist.
