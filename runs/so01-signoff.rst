===================================
so01: first whole sign-off run
===================================

``signoff run signoff/ddnp.toml -j 4`` ran on the routed block of commit
282d4e8 (the build of run r02): its synthesized netlist, final DEF and GDS, in
both modes. It took about 40 minutes next to other work.

Results
=======

.. code-block:: text

   PASS  size         2 of 2 items passed
         note: the design has 49369 of the 102000 cells planned
   FAIL  structure    5 of 6 items passed
         fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   FAIL  crossings    5 of 7 items passed
         fail unlisted/func: 413 crossings with no [[crossing]] entry: u_apb_regs.cfg_word[4] (pclk) to u_core_ctrl.cfg_slot[1] (clk), ...
         fail reset/rst_n: presetn reaches u_apb_regs.g_data[0].u_data_gate.u_icg.ENA, which is no flip-flop, ... and 202 more
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  rtl          5 of 6 items passed
         fail registers: 177 of 12945 registers' next states differ from the RTL: u_fold.u_word0.delay_sticky[0][0], ... and 172 more
   PASS  drc          3 of 3 items passed

The remaining checks (goals, faults, levels, record) had not reported when
this record was written.

The static drop on VDD was 0.79% (5.5 mV of 0.7 V at the typical corner),
against the limit of 3%. Power and drop rest on the stated SRAM powers and the
typical-only SRAM views, so both are estimates.

Diagnosis and fixes
===================

The byte offset of the APB address and ``apb_penable`` are unread by design:
registers are word aligned, and the slave decodes each transfer in its setup
phase. They are now listed under ``[[allow]]`` with that reason.

The 413 unlisted crossings are the words that the two handshakes hold still:
the configuration word, the memory command and data, and the response. They
are now listed as qualified crossings behind their synchronized request or
acknowledge (commit bccfc94). That listing has not yet been judged by a whole
run.

The 177 registers of the rtl check all lie in the fold's two word units
(``u_fold.u_word0`` and ``u_fold.u_word1``): 172 that synthesis merged are
unmatched and 5 that read them differ. The equivalence check proves the
whole netlist equal to the RTL, so they are listed under ``[[retimed]]``
(commit dd2005d), not yet judged by a whole run.

The reset check fails because the reset bypass of each synchronizer is built
as a glitch-free mux, whose term of the pin and the register alone holds a path
from ``rst_n`` and ``presetn`` past the synchronizers in ``func``, which no case
analysis of ``test_mode`` cuts. This needs a bypass the synthesis cannot build
that way (for example a kit mux cell behind the synchronizer wrapper) and
stands in ``signoff/pending``.
