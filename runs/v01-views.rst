===========================================
v01: the SS timing model against the block
===========================================

The Liberty model at SS differed from the routed block by 10.4 ps on APB input
hold in the views of r02, over the limit of 10 ps:

.. code-block:: text

   apb_paddr hold pclk             10.37  apb_paddr[8] fall
   apb_pwrite hold pclk            10.38  apb_pwrite fall

Three changes were tried on routed builds, each judged with ``make
check-views``.

=====================================================  ===========  ========  ========
Change                                                 SS (ps)      TT (ps)   FF (ps)
=====================================================  ===========  ========  ========
r02: model written from the SDC without a driver       10.4         8.96      8.78
model written by the open timer instead (r02 build)    153.5        not run   not run
APB address and direction registered (build of         9.64         7.18      6.10
e244713)
=====================================================  ===========  ========  ========

The model writer of the layout tool and the sign-off timer disagree on the
arcs of the address decode, whose bits met clock-gate enables and the read mux
straight from the pins. Writing the model with the open timer made the
differences larger on most ports (27.1 ps on ``apb_paddr[5]`` hold, 153.5 ps
on the minimum of ``apb_pready``). Registering
``apb_paddr[11:2]`` and ``apb_pwrite`` in every cycle, and decoding them in the
access phase, leaves only flip-flops behind those pins, and every port then
agrees within the limit. The worst SS figure is now on ``apb_penable`` and
``apb_psel`` setup (9.64 and 9.52 ps), which still pass through the start
condition of a transfer. A register access takes one wait state since.

The views of the frozen build are in its own record.
