====================================
r02: the routed block, in both modes
====================================

The flow ran from synthesis to GDS (``make final gds``): the clock trees of
c01, global routing on M2 to M7 with repair on its parasitics, detailed
routing on 8 threads, fill, extraction with the platform's rules, and the
final timing in one session for each mode and corner. Four runs decided
something (A to D below). Their netlists differ, because the RTL's timing
fixes of 1b2a61e landed between A and C, and the reset status change of
efc5c4e between C and D.

Shift hold at the reset synchronizers
-------------------------------------

Run A repaired with the func constraints alone, at SS and FF. Func timing
met, but shift hold failed at the reset synchronizers:

.. code-block:: text

   min_delay/hold group asynchronous (shift, SS)
   u_core_reset_sync.stage1_q$_DFF_PN1_/SETN (DFFASRHQNx1_ASAP7_75t_L)  291.94  231.80  -60.15 (VIOLATED)
   u_apb_reset_sync.stage2_q$_DFF_PN1_/SETN (DFFASRHQNx1_ASAP7_75t_L)  198.86  148.16  -50.70 (VIOLATED)

In shift, ``test_mode`` takes ``rst_n`` and ``presetn`` past their
synchronizers, and the removal check at the synchronizer flops comes from a
port with a minimum input delay of 0. The func constraints cut hold from the
reset ports, so a repair that sees func alone never pads these paths. Every
stage after the tree now loads func and shift, each at SS and FF, so setup and
hold are repaired in both modes together.

Port buffers
------------

Sign-off's ``--only slack,electrical,clocks`` on run B found unbuffered
ports:

.. code-block:: text

   fail port_buffers: 10 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[5], apb_paddr[6], apb_paddr[7] and 5 more

Synthesis had left APB address bits feeding OR gates straight from their pins.
``cts.tcl`` now puts a BUFx2 between each port and the logic it meets, before
the tree (46 ports in run C), and the later repairs are told to keep them. Ports that meet
only registers or a lone repeater are left as they are.

Shift setup from rst_n
----------------------

In runs A to C one path missed in shift at every corner, also in sign-off's
own timing:

.. code-block:: text

   fail setup/shift/SS: -1.4415 ns (at least 0), rst_n to u_apb_regs.u_core_reset_status_sync.stage1_q$_DFF_P_/D

In shift, ``rst_n`` has the 2,000 ps budget of every core input, and its path
through the reset bypass to the status synchronizer in the pclk domain falls
under the shared bound of 941 ps from clk to pclk. The input delay alone is
over the bound, so no layout can meet it, and the repair set the endpoint
apart. Since efc5c4e the status synchronizer samples the core reset
synchronizer's second register, which the bypass does not pass, and run D
meets shift setup with 590.6 ps to spare.

Figures
-------

Own figures are from the final timing sessions on the extracted wires, with
5% OCV. Sign-off's are from ``signoff run --only slack,electrical,clocks`` on
the same layout, with its own extraction. In run D all three checks passed,
with a clock latency of 259 ps, a skew of 13 ps and a clock slew of 30.2 ps.
In runs B and C its slack check failed on the shift setup path alone.

====================================  ============  ============  ============  ============
Figure                                A             B             C             D
====================================  ============  ============  ============  ============
modes in the repairs                  func          both          both          both
port buffers added                    none          none          46            51
func setup WNS at SS (ps)             +37.3         +86.1         +83.3         +33.9
func hold WNS at FF (ps)              +8.7          +7.9          +8.0          +8.8
shift hold WNS at SS (ps)             -60.1         +24.1         +19.8         +25.7
shift hold WNS at FF (ps)             -33.4         +7.9          +8.0          +8.8
shift setup WNS at SS (ps)            -1,436.8      -1,439.4      -1,455.5      +590.6
global route overflow                 0             0             0             0
router violations                     0             0             0             0
cells (fill aside)                    58,404        58,551        58,353        57,888
utilization, routed (%)               54.15         54.26         54.08         54.04
SLVT share (%)                        9.0           13.8          15.1          8.7
clk insertion / skew at SS (ps)       270.6 / 47.0  279.8 / 39.2  281.7 / 40.8  287.6 / 39.5
pclk insertion / skew at SS (ps)      165.0 / 5.6   182.8 / 3.8   183.0 / 3.3   182.5 / 10.1
sign-off func setup / hold (ps)       not run       +96.6 / +7.6  +94.8 / +7.7  +44.0 / +8.0
sign-off shift setup at SS (ps)       not run       -1,441.5      -1,458.3      +589.9
sign-off port_buffers                 not run       10 fail       pass          pass
sign-off clocks                       not run       pass          pass          pass
====================================  ============  ============  ============  ============

Run C has 6,177 hold buffers (see c01), and run D 6,139. The worst func setup
path of run D is in the refresh engine's product register
(``u_refresh.product[56]``), 33.9 ps inside the period.

The stages of run C took 161 s (tree), 66 s (global route), 34 s
(detailed route) and 33 s (fill and extraction) on 4 threads, 8 for the
router, with about 10 s for each final timing session and 20 s for the GDS.

.. image:: r02-routed.png

The picture of run D shows every signal and clock wire. The logic and its
wiring sit in the middle and north of the core. The bus column crosses the
capture channel between SB0 and SB1, and the east channel between ST0 and ST1
carries the fold and refresh wiring. The tightest global-route area of run D,
at (196, 78) um on the east edge of ST0, where its pins face that channel,
reached 116% of what detailed routing can fill, and 0.2% of the die was above
100%. In run C it lay over ST0 at (187, 33) um, at 122%.

All figures rest on the typical-only SRAM model and are estimates. Sign-off's
routing, antenna, drc, lvs and the other checks were not run here, so the GDS
is unchecked by the deck. A second run of the flow from the same inputs as run
C gave the same summaries at every stage.
