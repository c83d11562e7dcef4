=====================================================
so04: recorded sign-off of the build with an ECO stage
=====================================================

The run took the build of r05 (``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
on the working tree of commit c3dbe78, whose layout inputs are those of
072fbf9) and ran ``signoff run signoff/ddnp.toml -j 8 --record`` in both modes,
then every own check with the fault that it must find. The testbench held the
new parts of ``st_race``, ``xcheck`` and ``same_copy``. It took 18 minutes for
sign-off and 9 for the own checks, and ended in SIGNOFF PASS with the figures
written to ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 402 s
   PASS  slack        45 of 45 items passed, 254 s
   PASS  crossings    12 of 12 items passed, 261 s
   PASS  constrained  19 of 19 items passed, 496 s
   PASS  clocks       13 of 13 items passed, 496 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddnp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====  ======  =============  ============
Mode   Corner  Setup (ps)     Hold (ps)
=====  ======  =============  ============
func   SS      +52.7          +24.1
func   TT      +287.2         +15.6
func   FF      +311.3         +9.7
shift  SS      +7,392.6       +24.1
shift  TT      +7,561.0       +15.6
shift  FF      +7,651.9       +9.7
=====  ======  =============  ============

TNS is 0 in every mode and corner. Shift setup rose from +636.7 ps (so03) to
+7,392.6 ps, because the two domains no longer meet as crossings under the
0.941 ns bound in shift mode (r05). The worst FF hold moved from the APB input
``apb_pwrite`` (+6.3 ps in so03) to a scan shift path inside the fold, at
+9.7 ps, after the ECO stage.

The own checks passed as in r04, with clk at 267.2 ps of insertion and 37.2 ps
of skew, pclk at 191.5 ps and 16.5 ps, and the Liberty models within 9.48 ps
(SS), 7.13 ps (TT) and 6.04 ps (FF) of the block. The largest SS difference is
the setup time of ``apb_penable`` (-9.06 ps), close to the 10 ps limit.
