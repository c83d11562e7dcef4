=======================================================
r05: post-route ECO stage and a timed scan enable
=======================================================

The flow ran from synthesis to GDS on commit 072fbf9 (``make final gds`` on 8
threads), on the frozen RTL and outline, with two changes to the flow: a
post-route ECO stage (``flow/eco.tcl``) between detailed routing and final, and
``scan_en`` timed in shift mode. Later commits up to the sign-off run so04
change no input of the layout stages.

Scan enable
-----------

Until r04 both modes held ``scan_en`` by case analysis, so its tree to the SE
pins was built by the repair of limits alone and never timed. A first try left
``scan_en`` free in shift mode with the two shift clocks ``clk`` and ``pclk`` of
before, the input delay counted against each. Sign-off's early run then failed
``constrained``:

.. code-block:: text

   fail crossings/shift: clk to pclk: no bound on the paths to u_apb_regs.cfg_acked$_DFFE_PP_/SE,
        u_apb_regs.cfg_word[0]$_DFFE_PP_/SE and 219 more; pclk to clk: no bound on the paths to
        u_adapt.codeword_adapt$_SDFFE_PP0P_/SE ... and 10774 more

``scan_en`` reaches both domains, so with two clocks every path from it into
the other domain is a crossing. A crossing must keep the 0.941 ns bound, which
a path that starts 2.0 ns after the clock edge can never meet (-2,430 ps on
``u_apb_regs.pslverr_q``), and a false path removes the bound. The shift mode
now has the one clock of the specification, ``shift``, on both clock pins, as
the tester drives them in phase. Its paths between the two domains are timed
as ordinary paths at 10 ns, and the crossing bounds stay in func mode. The
crossings check passes in both modes.

=================================  ==============  ==============
``scan_en`` in shift mode          SS              FF
=================================  ==============  ==============
SE pins timed (flops and gates)    10,997          10,997
worst setup slack                  +7,501.2 ps     +7,690.8 ps
worst hold slack                   +72.7 ps        +42.2 ps
latest arrival after the port      353.1 ps        215.5 ps
=================================  ==============  ==============

The latest SE pin is ``u_fold.u_word1.addend[1][4]``. Timing the two domains
together in shift mode adds hold buffers on the paths between them, where the
``pclk`` tree is shorter than the ``clk`` tree (191.5 ps against 267.2 ps of
insertion at SS): 1,084 functional
hold buffers against 546 in the first build of this run with two shift clocks.

ECO stage
---------

The stage reads the routed database, extracts it, and reads the parasitics for
each of the four scenes (func and shift, SS and FF) on its own. Where setup
misses 10 ps at SS or hold misses 10 ps at FF (or either misses zero
anywhere), it sizes first, buffers for setup where sizing is not enough, adds
hold buffers only at the ends that miss the margin, legalizes the new and
resized cells with every other cell held, removes the wires of every net that
they touch, and routes those nets again incrementally. With nothing to repair
it writes that into its log and passes the routed database through byte for
byte, which a second run on its own output showed.

On this build the detailed route left shift hold at FF 2.3 ps short, at two
APB outputs that the ``pclk`` tree launches well before the shift clock's mean
arrival, and func hold at FF at +8.1 ps.

============================  ===========  ===========
Figure (flow's extraction)    before       after
============================  ===========  ===========
func setup WNS at SS          +40.4 ps     +40.4 ps
func hold WNS at FF           +8.1 ps      +10.1 ps
func hold WNS at SS           +21.7 ps     +23.8 ps
shift setup WNS at SS         +7,370.1 ps  +7,370.6 ps
shift hold WNS at FF          -2.3 ps      +10.1 ps
shift hold TNS at FF          -3.1 ps      0.0
cells resized                              2
buffers added                              18
cells moved                                0
nets routed again                          38
router violations                          0
============================  ===========  ===========

.. code-block:: text

   apb_prdata[4] (output)      169.95  167.70   -2.25 (VIOLATED)    before
   apb_pslverr (output)        169.95  169.13   -0.83 (VIOLATED)
   u_fold.u_word1.forget[0][1]$_DFF_P_/SI   162.96  173.02   10.05 (MET)    after, worst

The first version of the stage let hold repair pad every end that met the
margin only narrowly as well: it added 1,102 buffers and resized 433 cells for
20 failing ends. Padding only the ends that miss cut that to 22 buffers and 3
resized cells on the same database, for the same worst slack.

Hold buffers
------------

The hold buffers of the final database, counted by the path that each sits on
(``make final``, ``scripts/hold_buffers.tcl``): a buffer is on a port path when
its chain of repeaters starts at an input or ends at an output, on a scan shift
path when every pin that its chain ends on is a scan flop's SI, functional when
none is, and mixed otherwise.

==================  =======
Path                Buffers
==================  =======
scan shift          4,605
functional          1,084
port                204
mixed               5
total               5,898
==================  =======

Of the port buffers, 6 sit on ``rst_n`` and the rest are spread over the bus,
APB and scan ports, 3 to 6 each. Scan shift paths hold four fifths of the hold
buffers: a flop's output runs straight to the SI pin of its neighbour in the
chain, so the clock skew between neighbours is met by delay alone. Nothing was
changed for this.

Result
------

=================================  ===========
Figure                             r05
=================================  ===========
cells, routed                      51,803
utilization                        55.74%
SLVT share                         8.6%
func setup WNS at SS, flow         +40.4 ps
hold WNS at FF, flow               +10.1 ps
router violations, wiring faults   0, 0
clk insertion and skew at SS       267.2 ps, 37.2 ps
pclk insertion and skew at SS      191.5 ps, 16.5 ps
=================================  ===========

``signoff run --only slack,clocks,electrical,constrained,exceptions,sdc`` on
this build passed every item, with setup slack +52.7 ps and hold slack +9.7 ps.
