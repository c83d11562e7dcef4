=====================================
Marshfield-DDNP interface
=====================================

The block ``ddnp`` has a pass-through sample bus from north to south, a detection
output on the east edge, and an APB slave with its own clock on the west edge.
Everything seen at the ports is given here. The function behind it is defined in
the block specification (``doc/spec.rst``).

Ports
=====

=================  =====  =====  =====  ==================================================
Port               Dir    Width  Edge   Function
=================  =====  =====  =====  ==================================================
``clk``            in     1      west   core clock, 833 ps (941 ps before release 3.0)
``pclk``           in     1      west   APB clock, 5.0 ns or longer, asynchronous to ``clk``
``rst_n``          in     1      west   core reset, asynchronous, active low
``presetn``        in     1      west   APB reset, asynchronous, active low
``test_mode``      in     1      west   0 in operation; 1 bypasses the reset synchronizers
``scan_en``        in     1      west   0 in operation; 1 shifts the scan chains
``scan_in``        in     8      west   scan chain inputs, chain 7 in the pclk domain
``scan_out``       out    8      west   scan chain outputs
``bus_in_valid``   in     1      north  a bus word is present
``bus_in_first``   in     1      north  first word of a codeword
``bus_in_slot``    in     2      north  slot of the codeword, 0 to 3
``bus_in_data``    in     32     north  four samples, the earliest in bits 7:0
``bus_out_*``      out    36     south  ``bus_in_*`` delayed by exactly one ``clk`` cycle
``det_valid``      out    1      east   a detected bit is present
``det_first``      out    1      east   first bit of a codeword
``det_last``       out    1      east   last bit of a codeword
``det_bit``        out    1      east   hard decision
``det_llr``        out    6      east   LLR, two's complement, -31 to +31, positive for a 1
``apb_psel``       in     1      west   APB select
``apb_penable``    in     1      west   APB enable
``apb_pwrite``     in     1      west   APB write
``apb_paddr``      in     12     west   APB byte address
``apb_pwdata``     in     32     west   APB write data
``apb_prdata``     out    32     west   APB read data
``apb_pready``     out    1      west   APB ready
``apb_pslverr``    out    1      west   APB error, valid with ``apb_pready``
=================  =====  =====  =====  ==================================================

The bus and detection ports are in the ``clk`` domain, the APB ports in the
``pclk`` domain. The bus words of one codeword need not be in consecutive
cycles. ``det_*`` outputs of one codeword are in 4,096 consecutive cycles.
``pclk`` may stop between transfers once ``CFG_SYNC`` reads 1. After a core
reset the configuration is sent again only once ``pclk`` runs.

Detection output
================

Bit ``k`` of a codeword is on the ``det_*`` ports in cycle ``read(k) + 34``,
where ``read(k)`` is the cycle in which the block reads sample ``k`` from its
sample buffer. The reads of a codeword are consecutive. The first read is in
cycle ``F + 3``, for a last bus word in cycle ``F``, unless the previous
codeword is still being read or the shadow bank of the codeword is not loaded
yet (see the specification). In steady traffic of one codeword per 4,096 cycles
for this copy, the first bit of a codeword therefore leaves 37 cycles after its
last bus word is at ``bus_in_*``, and detection has no idle cycle.

APB registers
=============

Transfers follow AMBA APB (the APB3 protocol with ``PREADY`` and ``PSLVERR``).
``apb_paddr[1:0]`` is ignored. The address and ``apb_pwrite`` are registered in
the setup phase and the transfer starts in the first cycle of the access phase,
so a register access completes with one wait state, except a write to
``MEM_CMD``. Addresses not listed read as 0 and ignore writes.

=======  =========  ====  ==========  ===================================================
Offset   Name       Type  Reset       Fields
=======  =========  ====  ==========  ===================================================
0x000    ID         RO    0x44444E50  block identifier
0x004    CTRL       RW    0           [0] DET_EN, [1] ADAPT_EN, [2] REFRESH_EN,
                                      [5:4] SLOT, [12:8] CONTEXT
0x008    STATUS     RO    0           [0] CFG_SYNC, [1] CORE_RESET
0x00C    MEM_CMD    RW    0           [7:0] ADDR, [10:8] TARGET, [31] WRITE
0x010    DATA0      RW    0           staging bits 31:0 of a memory word
0x014    DATA1      RW    0           bits 63:32
0x018    DATA2      RW    0           bits 95:64
0x01C    DATA3      RW    0           bits 127:96
=======  =========  ====  ==========  ===================================================

Bits of a register that are not listed read as 0.

``CTRL``
   ``DET_EN`` lets the block take codewords of its slot. ``ADAPT_EN`` folds the
   statistics of each detected codeword into its context, and ``REFRESH_EN``
   then refreshes that context's parameters. ``SLOT`` is the bus slot of this
   copy and ``CONTEXT`` the head-and-zone context of the next codewords. A
   codeword takes the core's copy of ``CTRL`` as it is at its first word.

``STATUS``
   ``CFG_SYNC`` is 1 when the core has applied the value now in ``CTRL``.
   ``CORE_RESET`` is 1 while the core is held in reset, as seen through a
   synchronizer in the ``pclk`` domain.

``MEM_CMD``
   A write performs one access to the memory or status page that ``TARGET``
   selects, at word address ``ADDR``: a write of ``DATA0`` to ``DATA3`` when
   ``WRITE`` is 1, or a read into ``DATA0`` to ``DATA3`` when it is 0. The
   transfer holds ``apb_pready`` low until the core has done the access. A read
   returns the last value written.

=======  ================  ====================================================
TARGET   Selects           Data
=======  ================  ====================================================
0        ST0               128 bits, ``DATA0`` to ``DATA3``
1        ST1               128 bits
2        PA0               64 bits in ``DATA0`` and ``DATA1``; reads clear DATA2, DATA3
3        PA1               64 bits
4        core status       read only, 32 bits in ``DATA0``; reads clear DATA1 to DATA3
5 to 7   none              error
=======  ================  ====================================================

Core status words (``TARGET`` 4), all reset by the core reset:

=====  ================  =====================================================
ADDR   Name              Value
=====  ================  =====================================================
0      CW_COUNT          codewords whose last bit has left, 16 bits, wraps
1      DROP_COUNT        codewords dropped because no buffer was free
2      TRUNC_COUNT       captures cut short by a new first word
3      FRAME_COUNT       words of this slot that arrived, with ``DET_EN`` set,
                         with no capture running
4      CTRL_APPLIED      the core's applied copy of ``CTRL``
5      REFRESH_CYCLES    cycle count of the last completed refresh of a
                         context: 2,264 at ``TAPS`` = 3 when no pattern is
                         skipped, fewer when patterns are skipped. A cancelled
                         refresh leaves it unchanged.
6      ACTIVITY          [0] capture running, [1] detecting (from a codeword's
                         first read to its last), [2] fold running, [3] refresh
                         running
7-255  none              0
=====  ================  =====================================================

Counters are 16 bits wide and wrap.

``MEM_CMD`` ends with ``apb_pslverr`` high, and no access, when the core is in
reset (``rst_n`` asserted or the core's reset not yet released), when
``TARGET`` is 5 to 7, or for a write with ``TARGET`` 4. ``MEM_CMD`` then holds
the command written, and ``DATA0`` to ``DATA3`` keep their values. Every other
transfer ends without error. A ``MEM_CMD`` transfer waits at most 40 ``pclk``
cycles, except a write to ST or PA that waits for the end of its context's
refresh, which waits at most 3,500 ``clk`` cycles more. The first ``MEM_CMD``
after an APB reset can also wait up to 3,500 ``clk`` cycles for a write that
the core took before the reset.

While the APB side's reset is asserted, from the second ``pclk`` edge after
``presetn`` falls to the fourth after it rises, ``apb_pready`` is low. A pin
that changes within the setup or recovery window of an edge can take one edge
more at either end.

``presetn`` is held low for at least two ``pclk`` periods (10 ns at 5.0 ns),
so the domain's reset is asserted before the pin rises.

The block marks each setup phase (``apb_psel`` high and ``apb_penable`` low
at a rising ``pclk`` edge). It clears the mark once ``presetn`` has been low at
that edge or later: from the second rising edge after the setup phase, or
from the first rising edge after ``presetn`` falls if that is later. A setup
phase at the first rising edge after ``presetn`` rises keeps its mark, and its
access phase waits while the domain's reset ends and is then made, as in
release 4.0. A setup phase at an edge at which ``presetn`` is low loses its
mark before the domain's reset ends. A ``presetn`` edge within the setup or
recovery window of a ``pclk`` edge can count at either edge.

An access phase (``apb_psel`` and ``apb_penable`` high) that finds the mark
clear ends with ``apb_pready`` and ``apb_pslverr`` high and has no effect. It
writes no register, starts no memory command, enables no clock gate, and a
read returns 0. This is the case for a transfer of any kind that a master
which was not reset holds through an APB reset. Its first access-phase cycle
after the reset (the fifth rising edge after ``presetn`` rises) is answered in
the next cycle, as a register access is, and the master's next transfer is
made normally (release 4.1). A ``MEM_CMD`` whose request was raised before the
domain's reset was asserted is still made, as "APB reset during a ``MEM_CMD``"
below states, and its held access phase then ends with ``apb_pslverr`` all the
same. Software that repeats a failed ``MEM_CMD`` write therefore writes
``DATA0`` to ``DATA3`` again first, since the reset has cleared them.

Requests that meet
==================

Where two requests meet on one address or resource, the outcome is as follows.
"Free" means that either order can occur, and software must not rely on one.

========================================  ============================================================
Requests                                  Outcome
========================================  ============================================================
APB write to ST during a fold of the      Free: the write lands before the fold's first read (and is
same context                              folded) or after its last write (and stands, with the
                                          outcome of the next row). Never inside.
APB read of ST during a fold              Free: the old or the folded word, never a mixture.
APB write to ST or PA of the context of   The refresh from that fold is cancelled and counts as
codeword n, from the first cycle of its   finished. The write lands, and every other word of the
fold up to the cycle in which detection   context keeps its value. A PA write during the fold
of n+1 starts                             lands at once, and its cancel takes effect when the
                                          fold is done.
The same write arriving once detection    The write waits until the refresh from the fold of n ends,
of n+1 has started, an ST write held by   then lands.
the fold included
APB write to ST or PA of the context of   The write lands and cancels nothing. The fold of n folds
codeword n after detection of n starts    an ST word, and the refresh from it overwrites a PA word
and before its fold starts, and, if n     of every pattern that it does not skip when n+1 starts.
refreshes, before detection of n+1
starts
APB write to PA during a shadow load of   Free: the load takes the old or the new word. The write
the same context                          lands in both cases.
Fold, refresh and APB on ST in one cycle  Fold first, then the refresh engine, then APB.
Shadow load, refresh and APB on PA        Shadow load first, then the refresh engine, then APB.
Capture and detection on a sample buffer  Never: a buffer is either being filled or being read.
``CTRL`` written during a capture         Applied in the first cycle after the capture ends in
                                          which no first word of this slot arrives, so a codeword
                                          whose first word directly follows the last word keeps
                                          the old value too. The codeword being captured keeps
                                          the value it took at its first word.
``CTRL`` written twice before applied     The core applies the later value; ``CFG_SYNC`` is 0 until
                                          it has.
``CONTEXT`` changed while codewords of    Each codeword keeps the context it took at its first word.
the old context are in flight
First word while a capture is running     The running capture is dropped (``TRUNC_COUNT``); the new
                                          codeword starts if a buffer is free.
First word with both buffers busy         The codeword is dropped whole (``DROP_COUNT``).
Core reset during a fold or refresh       The words of that context in ST or PA are undefined until
                                          rewritten. A refresh that still waits for the next
                                          detection start is dropped and changes no word
                                          (specification, section "Core reset alone").
Core reset during a ``MEM_CMD``           The transfer ends with ``apb_pslverr``, unless the core
                                          had acknowledged it and the acknowledge is seen first. A
                                          write may or may not have been done.
APB reset during a ``MEM_CMD``            The transfer is abandoned. If its request was raised
                                          while the core was idle, the access is made: a write
                                          lands, and a read's data is discarded. The specification
                                          gives every phase (section "Resets during a crossing").
``MEM_CMD`` after an APB reset, while a   The new command waits until the earlier one is made, and
command taken before it waits             is then made and answered with its own data. A read of
                                          the word that the earlier write wrote returns that data.
A second APB reset while that command     Free: the command is made whole or not at all.
waits
APB reset during a configuration          The core may apply the value in flight. The reset value
transfer                                  follows at the next codeword boundary.
APB reset during any transfer, with the   The access phase after the reset ends with
master not reset                          ``apb_pslverr`` and no effect (release 4.1). The next
                                          transfer is made normally.
========================================  ============================================================

An APB write to PA reaches every codeword whose first word comes after it
lands, and no codeword whose detection has started. A codeword in between takes
it if the write lands before that codeword's shadow load, which interlock 2 of
the specification (section "Parameters and their interlocks") can hold until
the codeword two before it has finished ("Free" where the two meet).

If the last bit of a codeword is on ``det_*`` in cycle ``L``, its fold holds ST
in cycles ``L+3`` to ``L+46``, the cycles in which the fold bit of ``ACTIVITY``
is set, and is done in cycle ``L+47``. Software that writes PA words on an idle
bus to replace a held refresh waits until ``CW_COUNT`` shows the codeword.
``CW_COUNT`` counts it from cycle ``L+2``, and a write issued after the read
that shows it lands after ``L+3``, once the fold has started.

With ideal clocks, as in simulation, a ``MEM_CMD`` access that meets no other
requester and no refresh lock is made in the ``clk`` cycle that starts at the
third rising edge of ``clk`` after the rising edge of ``pclk`` that ends the
second access-phase cycle of the ``MEM_CMD`` write. In silicon the request
synchronizer can add one cycle.

Release 1.0 has one erratum here. A PA write to the context of codeword ``n``
that lands while the fold of ``n`` runs, before detection of ``n+1`` starts,
does not cancel the refresh from that fold, which overwrites the words of the
patterns it refreshes when ``n+1`` starts. Software for 1.0 waits, after
``CW_COUNT`` shows the codeword, until the fold bit of ``ACTIVITY`` reads 0.
Release 1.1 cancels the refresh as the table above states. Nothing else seen at
the ports differs between the two releases.

Release 3.0 has one erratum here. If a ``MEM_CMD`` taken by the core is still
waiting for its grant or for a refresh lock when an APB reset comes, its
completion answers the first ``MEM_CMD`` after the reset. That command is
never made: a read returns the earlier command's data in ``DATA0`` to
``DATA3``, and a write is lost. A core reset while the APB side takes an
acknowledge can also end a completed ``MEM_CMD`` with ``apb_pslverr``, or load
part of a read's data. Software for 3.0 waits 3,600 ``clk`` cycles
(680 ``pclk`` cycles at a ``clk`` period of 941 ps) after an APB reset before
its first ``MEM_CMD``.
Release 3.1 answers each request with its own command, as the table above
states, and nothing else seen at the ports differs between 3.0 and 3.1.

Release 4.0 has one erratum here. A master that is not reset and holds an
access phase through an APB reset, or begins a transfer while ``presetn`` is
low, has the transfer made after the reset ends,
with the register values that the reset restored. A ``MEM_CMD`` write then
writes ``DATA0`` to ``DATA3`` at 0 into the memory word and ends without
error, and a ``CTRL`` or ``DATA`` write lands. Software for 4.0 applies an APB
reset between transfers, or to the APB master as well. Release 4.1 ends such a
transfer with ``apb_pslverr`` and no effect, as stated above, and nothing else
seen at the ports differs between 4.0 and 4.1.

Software sequence
=================

After both resets, software writes the parameter words of every context it
will use (PA0 and PA1, through ``DATA0``, ``DATA1`` and ``MEM_CMD``), clears the
statistics words of every context that will adapt (ST0 and ST1), and then
writes ``CTRL`` with ``DET_EN`` set. ``CFG_SYNC`` shows when the core has
applied it. The block does not initialize its SRAMs.
