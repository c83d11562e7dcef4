=====================================
Marshfield-DDNP block specification
=====================================

Marshfield-DDNP is the data-dependent noise-predictive (DDNP) soft detector of
the shingled-recording read channel. The chip places four copies of the block,
``ddnp``, in a vertical stack. A bus of equalized samples enters the top copy at
its north edge and leaves every copy at its south edge one cycle later. Each copy
takes the codewords addressed to its slot, stores one in a sample buffer while it
detects the previous one, and sends one hard bit and one 6-bit log-likelihood
ratio (LLR) per core cycle east to the LDPC decoder. The block also learns the
noise statistics of 32 head-and-zone contexts from its own decisions and
refreshes its detector parameters in the background.

The port list, the register map and the outcome of every access conflict are
given in the interface document (``doc/interface.rst``). This document defines
the function bit for bit, the timing of the pipeline, and the physical plan.

Parameters
==========

========================  ===========  ============================================
Name                      Value        Meaning
========================  ===========  ============================================
``TAPS``                  3            whitening filter taps (2 to 4 supported)
codeword length           4096         samples and bits per codeword
contexts                  32           head-and-zone contexts
patterns                  8            3-bit conditioning patterns
branches                  16           4-bit trellis branches
``D``                     14           survivor positions after the update window
``U``                     8            reliability update window
coefficient gain ``K``    8            scale of the normalized coefficients
========================  ===========  ============================================

``TAPS`` = 4 came nearest the planned 51,000 cells, but its statistics don't fit
the statistics store. The two oldest taps of a window carry the signal of bits
older than the branch, so their second moments are about 150 times the noise of
the newest sample. In ST0's shared exponent with 12-bit fields the newest
sample's moment then keeps only a few bits, and rounding under 1/16 forgetting
can hold it anywhere within 8 steps of its true value. At ``TAPS`` = 3 the
fields have 20 bits and every Cholesky pivot of a quiet channel stays within 2%
of its exact value, so the block uses three taps.

Number formats
==============

Samples are 8-bit two's complement. Coefficients are 10-bit two's complement
with 8 fraction bits (range -2.0 to +1.996). Path metrics are 12-bit unsigned
and wrap modulo 4096. LLRs are 6-bit two's complement and saturate at +/-31.

Two helper functions are used throughout.

``rsh(v, s)`` is a right shift by ``s`` bits that rounds to nearest with ties
away from zero. For ``s = 0`` it returns ``v``. Otherwise it returns
``sign(v) * ((|v| + 2**(s-1)) >> s)``.

``sat(v, w)`` clamps ``v`` to the range of a ``w``-bit two's complement number.

All other arithmetic is exact integer arithmetic unless a width is stated.
``>>>`` is an arithmetic right shift (floor division by a power of two).

Trellis
=======

The detector works on a radix-2 trellis with eight states. At step ``k`` of a
codeword the state is the 3-bit value ``s = 4*b[k-2] + 2*b[k-1] + b[k]`` of the
three newest bits. A branch is the 4-bit value ``j = 8*b[k-3] + s``. The
conditioning pattern of a branch is its destination state, ``p = j mod 8``, so
the two branches that compete for one state share one pattern and one whitening
filter and differ only in their branch mean. The branch bit ``beta = b[k-3]``
selects that mean.

Bits before the start of a codeword do not exist. The window samples
``x[k-i]`` with ``k-i < 0`` are taken as 0, and the path metrics at the first
step are taken as 0 for every state.

Whitening filters
-----------------

For every pattern ``p`` the filter output at step ``k`` is

.. code-block:: text

   w[p] = sum over i = 0 .. TAPS-1 of rsh(c[p][i] * x[k-i], 8)

where ``c[p][i]`` is the coefficient of the sample ``i`` steps back. Each
rounded product lies in -256 .. 256, and ``w`` fits 12-bit two's complement.

Branch metrics
--------------

For branch ``j`` with pattern ``p`` and branch bit ``beta``

.. code-block:: text

   e     = w[p] - m[p][beta]
   bm[j] = min(511, ((e * e) >> 2) + lv[p])

``m[p][beta]`` is the 11-bit filtered branch mean and ``lv[p]`` the 8-bit
log-variance term. Because the metric saturates at 511, the candidates at one
state differ by at most four metrics (2044), which stays inside the 12-bit
modulo compare.

Add-compare-select
------------------

For each destination state ``s`` and ``x`` in {0, 1}, the predecessor is
``q(x) = 4*x + (s >> 1)`` and the candidate is

.. code-block:: text

   cand[x] = (PM[q(x)] + bm[8*x + s]) mod 4096

``d`` is ``cand[0] - cand[1]`` taken modulo 4096 and read as a 12-bit two's
complement number. The decision is ``dec[s] = 1`` when ``d > 0`` and 0
otherwise, so a tie keeps ``x = 0``. The new metric is ``PM[s] = cand[dec[s]]``
and the reliability of the decision is ``rel[s] = min(31, |d| >> 3)``.

Soft output
-----------

The soft output is a register-exchange SOVA with a windowed reliability update.
Every state ``s`` holds a survivor of hard bits ``H[s][a]`` and reliabilities
``R[s][a]`` for the ages ``a = 3 .. 24``. The ages 0, 1 and 2 are implied by the
state number: ``H[s][0] = s & 1``, ``H[s][1] = (s >> 1) & 1``,
``H[s][2] = s >> 2``, and their reliability is 31.

At each step, with the decisions and reliabilities of that step, the winning
predecessor is ``p = 4*dec[s] + (s >> 1)`` and the losing one
``q = 4*(1 - dec[s]) + (s >> 1)``. The new survivor of state ``s`` is

.. code-block:: text

   H'[s][3] = dec[s]
   R'[s][3] = rel[s]
   for a = 4 .. 24:
       H'[s][a] = H[p][a-1]
   for a = 4 .. U+2:                       # update window, ages 4 .. 10
       R'[s][a] = min(R[p][a-1], rel[s])  if H[p][a-1] != H[q][a-1]
                  R[p][a-1]                otherwise
   for a = U+3 .. 24:                      # the D = 14 older ages are copied
       R'[s][a] = R[p][a-1]

A merge at one step can change only bits that are three or more steps old,
because both candidates agree on the three bits that form the state.

At every step ``k >= 24`` of a codeword, the bit of step ``k - 24`` leaves from
state 0: ``bit = H[0][24]`` and ``r = R[0][24]`` after the exchange of step
``k``.

At the last step of a codeword the final state ``f`` is the state with the
smallest path metric after that step. Metrics are compared modulo 4096
(``PM[a]`` is smaller than ``PM[b]`` when ``PM[a] - PM[b]`` modulo 4096, read as
12-bit two's complement, is negative), and a tie goes to the lower state
number. The 24 bits of ages 23 down to 0 of state ``f``, taken after the
exchange of the last step, follow one per cycle as the flush. The flush runs in
parallel with the next codeword, whose own first output leaves 24 steps after
its first step, so no cycle is lost between codewords.

The LLR of an output bit is ``+r`` for a 1 and ``-r`` for a 0, in 6-bit two's
complement. An LLR of 0 can go with either bit.

Pipeline and latencies
======================

Cycle numbers count from the cycle in which the sample buffer address of sample
``k`` is presented to the SRAM (its read cycle, ``read(k)``). A stage listed at
cycle ``n`` loads its registers at the end of that cycle.

======  ==============================================================
Cycle   Stage
======  ==============================================================
0       Read issued: the registered address and enable are at the SRAM
1       Read data out of the SRAM, byte select, window register
2       Products ``c * x`` (bank selected by the sample's bank bit) and
        their rounding bits
3       Tap sum ``w[p]`` of the rounded products
4       Branch difference ``e``, and whether it lies outside -64 .. 63
5       Square and shift
6       Log-variance term and saturation to 511
7       Add-compare-select: ``PM``, ``dec``, ``rel``
8       Survivor exchange of the step
9..32   Survivor ages; a step's bit reaches age 24 at cycle 32
33      Output select (state 0, or the flush register), LLR format, east
        output register
34      On the ``det_*`` ports, from the east output register (no load)
======  ==============================================================

Every detected bit, including the 24 bits of each flush, is on the ``det_*``
ports in cycle ``read(k) + 34``. This meets the limit of 35 cycles with one
cycle to spare. A pipeline stage added later must be paid for by a shorter
``D`` or ``U``.

The bus stage is one register for every bus bit, with no reset, so
``bus_out_*`` equals ``bus_in_*`` one cycle later whatever the state of the
block.

Codeword capture
================

The bus carries one word per cycle when ``bus_in_valid`` is high: four samples
in ``bus_in_data`` (the earliest in bits 7:0), the codeword's slot in
``bus_in_slot``, and ``bus_in_first`` on the first of the 1,024 words of a
codeword. The capture unit takes words from the bus stage register.

A codeword is for this copy when its slot equals the configured ``SLOT`` and
detection is enabled (``DET_EN``). Words of other slots are ignored. While
``DET_EN`` is 0 every word is ignored and counted nowhere.

===============================================  =========================================
Event on a word of this copy's slot              Outcome
===============================================  =========================================
first word, a buffer free, no capture running    capture starts in the free buffer
first word, a capture running                    running capture dropped, ``TRUNC`` count
                                                 +1; the new codeword is then treated as
                                                 in the rows above and below
first word, no buffer free                       codeword dropped whole, ``DROP`` count +1
later word, capture running                      word stored; the 1,024th completes it
later word of a dropped codeword                 ignored
later word, no capture running                   ignored, ``FRAME`` count +1
===============================================  =========================================

A dropped codeword's later words are those up to the next first word of this
copy's slot. When both buffers are free, capture uses SB0 if the last completed capture went
to SB1 or there has been none since reset, and SB1 otherwise. Sample ``n`` of a
codeword is stored at address ``n >> 4`` of its buffer, in byte ``n & 15``
(bits ``8*(n & 15) + 7 .. 8*(n & 15)``).

Each codeword takes the core's copy of ``CONTEXT``, ``ADAPT_EN`` and
``REFRESH_EN`` as they are at its first word. A buffer is free again once the
read of its last sample has been issued, so a first word on ``bus_in_*`` in the
cycle of that read or later can take it.

Detection order and start
=========================

Complete buffers are detected in the order in which their captures completed.
Detection of a buffer reads one sample in every cycle, for 4,096 cycles, and
the shadow bank of a codeword is the number of its buffer (SB0 uses bank 0).
The first read of a codeword is issued in the first cycle that meets all of
these:

* it is at least 3 cycles after the cycle in which the codeword's last word was
  on the ``bus_in_*`` pins (read at ``F + 3`` for a last word at cycle ``F``);
* the previous codeword's last read was issued in an earlier cycle;
* the codeword's shadow bank has been loaded (see below).

In steady round-robin traffic the bus brings this copy a codeword every 4,096
cycles, every codeword starts at ``F + 3``, and detection runs with no idle
cycle, one bit per cycle.

Parameters and their interlocks
===============================

The parameter store holds, for every context and pattern, one word in PA0 and
one in PA1, at address ``8*context + pattern``.

==========  ==========  ==================================================
Memory      Bits        Field
==========  ==========  ==================================================
PA0         10i+9..10i  ``c[p][i]`` for ``i = 0 .. TAPS-1``; other bits 0
PA1         10..0       ``m[p][0]``, 11-bit two's complement
PA1         21..11      ``m[p][1]``
PA1         29..22      ``lv[p]``, unsigned
PA1         63..30      0
==========  ==========  ==================================================

An APB write stores the other bits as written and a read returns them. The
load ignores them, and the refresh writes them as 0.

The shadow registers hold two banks, each with the coefficients, means and
log-variance terms of all eight patterns of one context. The detection pipeline
selects the bank at every stage with the bank bit that travels with the sample.
A bank is loaded from the parameter store for the codeword captured into the
buffer of the same number. The load reads the eight pattern words of the
codeword's context.

Detected codewords are numbered in detection order. Codeword ``n`` is detected
with the parameter store as refreshed from the folds of codewords ``n-2`` and
earlier, and never with a later one. Three interlocks make this hold at any bus
timing:

1. The shadow load of a codeword waits until its bank is free, which is when the
   previous codeword of the same buffer has left the branch-metric stage (7
   cycles after its last read).
2. The shadow load also waits until every complete capture has started
   detection, and until every codeword that started detection before the most
   recent one has finished its refresh (or skipped it). A codeword with
   ``ADAPT_EN`` clear has finished from cycle ``L+2``, one with ``REFRESH_EN``
   clear from ``L+48``, with ``L`` the cycle of its last bit on ``det_*``.
3. The refresh from the fold of codeword ``n`` starts only once the fold is
   complete and detection of codeword ``n+1`` has started.

A bank's load starts once its capture has started and interlocks 1 and 2
allow. When that capture is truncated, the codeword that replaces it gets a
load of its own. A truncated capture never starts detection, so it never lets
a held refresh through, and the replacement still reads the parameter store as
interlock 3 left it.

A refresh that waits on an idle bus must not undo what software writes in the
meantime. An APB write to ST0, ST1, PA0 or PA1 at an address of the context of
codeword ``n`` that lands from the first cycle of the fold of ``n`` up to and
including the cycle in which detection of codeword ``n+1`` starts cancels the
refresh from that fold. The write lands and stands, and the cancelled refresh
counts as finished for interlock 2. A PA write can land while the fold runs,
and its cancel then takes effect in the cycle in which the fold is done. An ST
write can't land inside the fold, which holds ST. It lands either before the
fold's first read, where it is folded and the refresh follows, or from the cycle
in which the fold is done, where it cancels unless detection of ``n+1`` has
started by then. A write of either store that arrives once detection of ``n+1``
has started waits until that refresh ends, so it is never overwritten by it. A
write that lands after detection of ``n`` has started and before the fold of
``n`` starts (up to cycle ``L+2`` below), and, if ``n`` refreshes, before
detection of ``n+1`` starts, is overwritten by the refresh from that fold in the
patterns that the refresh does not skip, or folded if it is an ST write. A
codeword detected with ``ADAPT_EN`` or ``REFRESH_EN`` clear has no refresh to
cancel, and a write to another context cancels nothing.

If the last bit of codeword ``n`` is on ``det_*`` in cycle ``L``, its fold holds
ST in cycles ``L+3`` to ``L+46`` and is done in cycle ``L+47``. The fold bit of
``ACTIVITY`` is set in the cycles that hold ST, and ``CW_COUNT`` counts the
codeword from cycle ``L+2``. The refresh from the fold of ``n-1`` has always
ended before the fold of ``n`` starts, because it starts at most 82 cycles after
detection of ``n`` starts, takes at most 3,500 cycles, and the fold of ``n``
starts more than 4,096 cycles after that start. A core reset abandons the fold,
the refresh and any cancel waiting for the fold's end. A PA write that has
landed before the reset keeps its value, because the fold writes only ST.

The result depends only on the order in which an APB write lands against the
start of a fold and the start of the next detection, never on bus timing
otherwise. The reference model takes that order as an input and needs no cycle
timing. Its rule is: after detecting codeword ``n``, fold it (if its
``ADAPT_EN`` is set), then refresh its context (if both its ``ADAPT_EN`` and
``REFRESH_EN`` are set) unless an APB write to that context's ST or PA words
lands after that fold starts and before detection of codeword ``n+1`` starts,
and use the parameter store as it then is from codeword ``n+2`` on.

Release 1.0 differs in one case, which is its erratum. There a PA write that
lands while the fold of ``n`` runs, before detection of ``n+1`` starts, does not
cancel the refresh, which overwrites the words of the patterns it refreshes
once ``n+1`` starts. Software for release 1.0 therefore waits until
``CW_COUNT`` shows the codeword and then until the fold bit of ``ACTIVITY``
reads 0 before it replaces a held refresh. Release 1.1
removes the case with an ECO on the 1.0 layout (see the integration notes).

Adaptation
==========

The adaptation unit pairs each output bit with the samples of its step. For
every step ``k`` from 64 to 4095 of a codeword with ``ADAPT_EN`` set, with
``p = 4*b[k-2] + 2*b[k-1] + b[k]`` and ``beta = b[k-3]`` taken from the detected
bits, it forms the deviations ``e[i] = x[k-i] - ref[p][beta][i]`` of the window
from the branch's reference levels and adds

.. code-block:: text

   P[p][i][j]    += e[i] * e[j]     for 0 <= i <= j < TAPS
   S[p][beta][i] += e[i]            for 0 <= i < TAPS
   n[p][beta]    += 1

The reference levels are the noise-free samples of the partial-response target
``22 + 44D + 22D**2``, taken over the bits that the branch fixes. With ``b(a)``
the branch's bit of age ``a`` (``b(0) = p & 1``, ``b(1) = (p >> 1) & 1``,
``b(2) = p >> 2``, ``b(3) = beta``) and ``h = (22, 44, 22)``:

.. code-block:: text

   ref[p][beta][i] = sum over l = 0 .. 2 with i + l <= 3 of h[l] * (2*b(i+l) - 1)

Terms whose bit is older than the branch are left out. A shift of the samples that depends only
on the branch and the tap leaves the pooled covariance of the refresh unchanged,
so the reference levels change no result in exact arithmetic. They keep the sums
near the noise instead of the signal. Without them, a branch at level 100 with a
noise variance of 16 stores second moments near 10,000 per sample, and one
mantissa step of ST0 at ``TAPS`` = 4 is then worth about 8 units of variance, so
the covariance of a quiet pattern comes out wrong or negative.

The sums use no parameter, so they do not depend on the bank. Each pattern
accumulator is updated in one cycle. Deviations lie in -216 .. 215, and over one
codeword ``P`` needs 29 bits, ``S`` 21 bits and ``n`` 12 bits. Skipping the
first 64 steps leaves the fold time to read the accumulators before the next
codeword adds to them.

Statistics store
================

ST0 and ST1 hold the statistics of every context and pattern at address
``8*context + pattern``. The second-moment sums and the window sums are block
floating point: ``F`` mantissas of ``M`` bits, two's complement, and one
unsigned exponent ``E`` in bits 127 .. 123, so that a field's value is
``mantissa * 2**E``. The branch counts are plain 16-bit unsigned integers in
ST1, because a count sharing the exponent of sums about a hundred times larger
keeps too few bits, and the covariance, a small difference of large terms, is
then lost. Unused bits are written as 0 and ignored on reads.

=====  =======  =======  =======  =======
TAPS   ST0 F    ST0 M    ST1 F    ST1 M
=====  =======  =======  =======  =======
2      3        24       4        22
3      6        20       6        15
4      10       12       8        11
=====  =======  =======  =======  =======

ST0 holds ``P[p][i][j]`` in field ``f`` at bits ``M*f + M-1 .. M*f``, in the
order (0,0), (0,1), .., (0,TAPS-1), (1,1), .., (TAPS-1,TAPS-1). ST1 holds
``n[p][0]`` in bits 15 .. 0, ``n[p][1]`` in bits 31 .. 16, and the mantissas of
``S[p][0][0 .. TAPS-1]`` then ``S[p][1][0 .. TAPS-1]`` in field ``f`` at bits
``32 + M*f + M-1 .. 32 + M*f``.

Fold
----

After the last step of a codeword with ``ADAPT_EN`` set, the fold updates the
16 words of the codeword's context. For the fields of each word, with old values
``O[f]`` (decoded exactly), accumulators ``A[f]`` and ``M`` bits of mantissa:

.. code-block:: text

   N[f] = O[f] - (O[f] >>> 4) + A[f]
   E'   = the smallest e in 0 .. 31 with
          -2**(M-1) <= rsh(N[f], e) <= 2**(M-1) - 1 for every f
          (31 if there is none)
   mantissa'[f] = sat(rsh(N[f], E'), M)

The new mantissas are rounded to nearest. A floor here would lose half a unit
of ``2**E'`` at every fold, and the 1/16 forgetting would build that into a
standing bias of about eight units, which at ``TAPS`` = 4 shifts the branch
means by about one sample and corrupts the covariance.

Each count is folded alone as ``min(65535, n - (n >> 4) + a)``. In steady
traffic a count settles below 16 x 4,032 = 64,512.

The accumulators are then cleared. The fold holds ST from its first read to its
last write. It reads all eight pattern accumulators within 48 cycles after the
last step is accumulated, before the next codeword's step 64 can add to them.

Refresh engine
==============

The refresh engine recomputes the eight pattern words of the folded context
from its statistics, with one shared multiplier and one shared radix-4 divide
and square-root unit. A pattern keeps its parameter words unchanged when its
branch counts are not both at least 4, or when a pivot of its Cholesky factor
falls below 16 (a variance of 1/16 in Q8). Such statistics come from a branch
that the data never visited or from a window that carries no noise, and the
words they would give are meaningless, while the old words may be good
defaults. The engine then goes on with the next pattern, and the skipped
pattern counts as refreshed. All registers of the engine are 32-bit two's
complement. Its operations are:

``mul(a, b, s)``
   ``sat(rsh(a*b, s), 32)``, with the product exact.
``div(a, b, f)``
   ``sat(trunc(a * 2**f / b), 32)``, rounded toward zero. Here ``b`` is a
   branch count, the sum of two, or a root ``L[t][t]``, so it is always
   positive and under 2**17, which the divider relies on.
``isqrt(a)``
   ``floor(sqrt(a))`` for ``a > 0``, and 0 otherwise.
``add``, ``sub``
   ``sat(a + b, 32)`` and ``sat(a - b, 32)``.

The sums are decoded with ``sat(mantissa * 2**E, 32)`` and the counts taken
as they are. With window index
``i`` meaning the sample ``i`` steps back, the pattern's computation is:

.. code-block:: text

   N      = add(n0, n1)
   r0     = div(1, n0, 30)          r1 = div(1, n1, 30)        rN = div(1, N, 30)
   mu[b][i] = mul(S[b][i], r[b], 22)                  # Q8 mean deviations
   E[i][j]  = mul(P[i][j], rN, 22)                    # Q8 raw second moments
   wt[b]    = mul(n[b], rN, 14)                       # Q16 branch weights
   a[b][i]  = mul(mu[b][i], wt[b], 16)                # Q8
   C[i][j]  = sub(sub(E[i][j], mul(a[0][i], mu[0][j], 8)),
                  mul(a[1][i], mu[1][j], 8))          # Q8 covariance, i <= j

The Cholesky factor is taken in time order, oldest sample first, so that its
last row belongs to the newest sample. With ``T = TAPS`` and
``Cu[s][t] = C[T-1-max(s,t)][T-1-min(s,t)]``:

.. code-block:: text

   for t = 0 .. T-1:
       d = Cu[t][t]
       for k = 0 .. t-1:  d = sub(d, mul(L[t][k], L[t][k], 8))
       if d < 16: keep the pattern's words and stop
       L[t][t] = isqrt(sat(d * 256, 32))                 # Q8, at least 64
       inv[t] = div(1, L[t][t], 24)                      # Q16
       for u = t+1 .. T-1:
           v = Cu[u][t]
           for k = 0 .. t-1:  v = sub(v, mul(L[u][k], L[t][k], 8))
           L[u][t] = mul(v, inv[t], 16)                  # Q8

   g[T-1] = inv[T-1]                                     # last row of the inverse, Q16
   for t = T-2 down to 0:
       v = 0
       for u = t+1 .. T-1:  v = add(v, mul(g[u], L[u][t], 8))
       g[t] = sub(0, mul(v, inv[t], 16))

The new parameters, with ``K = 8``, are:

.. code-block:: text

   c[i]    = sat(mul(g[T-1-i], 8, 8), 10)
   m[b]    = sat(rsh(sum over i of c[i] * (mu[b][i] + 256*ref[p][b][i]), 16), 11)   # exact sum
   lv      = min(255, max(0, rsh(L4 * 355, 8)))

where ``L4`` is a 4-fraction-bit estimate of ``log2`` of the prediction error's
standard deviation ``L[T-1][T-1] / 256``. With ``v = L[T-1][T-1]`` and ``h`` the
position of its leading one, the four bits below the leading one are
``f4 = (v >> (h-4)) & 15`` for ``h >= 4`` and ``(v << (4-h)) & 15`` otherwise,
and ``L4 = 16*(h-8) + f4``. The factor 355/256 is ``2 ln 2`` in the metric's
scale of 16 per unit of squared normalized error.

Coefficient range
-----------------

With ``sigma = L[T-1][T-1] / 256``, the standard deviation of the pattern's
prediction error in sample units, the newest coefficient is ``c[0] = K / sigma``
and each older one is ``c[i] = -K * a[i] / sigma``, where ``a[i]`` is the
weight of sample ``i`` in the prediction of the newest sample. The coefficient
format ends at 511/256, so no coefficient saturates while

.. code-block:: text

   sigma >= 4.01 * max(1, |a[1]|, .., |a[T-1]|)        # 4.01 = K * 256 / 511

In the integer listing, ``c[0]`` stays in range for ``L[T-1][T-1] >= 1026``,
which is a last pivot ``d`` of at least 4,113 (a prediction-error variance of
16.07). ``sigma`` is estimated per pattern and is at most the noise sigma of
that pattern. Correlated noise lowers it, so first-order noise with a
correlation of 0.5 between neighbouring samples reaches the edge of the range
at a noise sigma of 4.6.

Below the range, the coefficients that leave it are written saturated. While
every ``|a[i]|`` is below 1, as for the noise of the channel model, the newest
coefficient saturates first, at 511, and the older ones keep their values down
to ``sigma = 4.01 * |a[i]|``. The branch means are computed from the saturated
coefficients, so they match the filter, and detection continues with these
words. The filter is then no longer a scaled whitening filter. The older
samples weigh more against the newest than the prediction calls for, and the
squared error of the metric weighs less against ``lv`` than the scale of 16 per
unit. The refresh still writes the pattern down to a last pivot of 16
(``sigma`` = 0.25), where the pivot test starts to keep its words. The cost
measured at ``sigma`` = 3 is given under Limits.

Schedule
--------

The engine reads the two ST words of a pattern, computes, and writes the two PA
words. A multiply takes 2 cycles, a divide or square root 18 (16 radix-4
iterations, a load and a final correction), and an add or subtract 1. The
pivot test, the saturations, the reference levels and the constant multiply of
``lv`` take no cycle of their own.
Counting the operations of the listing for each ``TAPS``:

=====  =====  =====  =====  ===========  ======================
TAPS   div    sqrt   mul    add and sub  serial sum, 8 patterns
=====  =====  =====  =====  ===========  ======================
2      5      2      29     12           1,664
3      6      3      53     26           2,448
4      7      4      85     46           3,408
=====  =====  =====  =====  ===========  ======================

The serial sum adds the latencies of all operations one after another, with
12 cycles a pattern for the memory accesses and the sequencer, and bounds the
cycle count at every ``TAPS``. The engines keep these latencies at 833 ps. The
multiplier takes its operands from registers of its own, loaded at issue, and
each step of the divider is one subtraction of held trial values and a select,
so no operation gained a cycle.

The listing issues multiplies while the divider works, so a pattern takes fewer
cycles than its serial sum. A refresh at ``TAPS`` = 3 takes 2,264 cycles
(1.89 us at 833 ps), 283 a pattern, and the fold the cycles from ``L+3`` to
``L+47``, both within the 4,096 cycles of the next codeword. The rows for
``TAPS`` 2 and 4 give the bound only. The budget is 3,500 cycles, against about
4,000 available at full rate between the fold of codeword ``n`` and the shadow
load of codeword ``n+2``. An RTL assertion holds every refresh of a context to
3,500 cycles.

Memories and port priorities
============================

==========  ===========  ============================================  ================================
Memory      Size         Contents                                      Users, in priority order
==========  ===========  ============================================  ================================
SB0, SB1    256 x 128    one codeword of samples each                  capture writes or detection reads
ST0, ST1    256 x 128    statistics, 32 contexts x 8 patterns          fold, refresh engine, APB
PA0, PA1    256 x 64     parameters, 32 contexts x 8 patterns          shadow load, refresh engine, APB
==========  ===========  ============================================  ================================

Every SRAM has a single port. A sample buffer is written by capture or read by
detection, never both. A fold holds ST from its first read to its last write,
so no other access lands inside its read-modify-write. APB writes whole words
from staging registers, never as a read-merge-write.

Clocks, resets and modes
========================

==========  =====================  ================  ==================================
Clock       Port                   Period            Domain
==========  =====================  ================  ==================================
clk         ``clk``                0.833 ns          everything but the APB registers
pclk        ``pclk``               5.0 ns or longer  APB registers, asynchronous to clk
shift       ``clk``                10.0 ns           core registers in scan shift
shift_pclk  ``pclk``               10.0 ns           APB registers in scan shift
==========  =====================  ================  ==================================

``rst_n`` resets the core and ``presetn`` the APB side. Each pin sets a
two-stage synchronizer in its own domain asynchronously and is released through
it. Two plain flip-flops follow the synchronizer, and their output is the
domain's reset. Every register that needs a reset uses it as a synchronous
reset, because no ASAP7 scan flip-flop has an asynchronous reset, and every
clock gate's enable is forced on while it is asserted, so gated registers see
the reset. The bus stage has no reset.

The two plain flip-flops make assertion synchronous as well as release. A pin
that falls close to a clock edge would otherwise reach some registers of one
update before that edge and others after it, for example the address of an
SRAM write before its enable, and the SRAMs keep no reset. The domain's reset
is asserted at the second rising edge of its clock after the pin falls and
released at the fourth after the pin rises. A pin that changes within the
setup or recovery window of an edge can take one edge more, so assertion
comes at the second or third edge and release at the fourth or fifth.

Core reset alone
   Capture ignores the bus, the buffers become free, detection stops and
   ``det_valid`` is low. The accumulators are cleared, and a fold or refresh in
   progress is abandoned (the ST and PA words of that context are then
   undefined until rewritten). A refresh that waits for the next detection
   start is dropped, and its context keeps its folded ST and its PA words. The
   SRAM contents are kept. APB accesses to ST,
   PA or core status end with PSLVERR. When the core leaves reset, the APB
   side sends the whole configuration again, so the programmed configuration
   holds.
APB reset alone
   The APB registers return to their reset values and ``apb_pready`` is low
   until the synchronizer releases, so a transfer in the first cycle after
   release waits and is not lost. The APB side then sends the reset
   configuration to the core, which applies it at the next codeword boundary:
   detection is disabled after the current codewords.

Both crossings are four-phase request and acknowledge handshakes. The APB
side raises a request with its word held still, the core acts on it and
raises the acknowledge, the APB side sees the acknowledge and drops the
request, and the core then drops the acknowledge. Each side sees the other's
signal through a two-stage synchronizer. The configuration crossing carries
the whole ``CTRL`` register, and the core acknowledges once it has applied the
value, which it does whenever no capture is running. The memory access
crossing carries one ``MEM_CMD`` command with its data, and the core
acknowledges once it has made the access. In ``func`` every crossing and
asynchronous input is bounded by ``set_max_delay`` of one core period
(0.833 ns) with ``-ignore_clock_latency``, with hold cut by
``set_false_path -hold``.

Resets during a crossing
------------------------

Each side returns to idle on its own reset. The APB side drops its request
at once and raises no new one while its synchronized acknowledge is still
high. The core raises no acknowledge during its reset, but keeps one that is
already up until the request falls (release 3.1), so the response under it
stays still while the APB side takes it. The core treats a request that it
sees during its reset or in the two cycles after it as stale, and answers it
without acting on it: a memory request with an error and no access, a
configuration request without applying it. A command that the core has
taken is finished even if its request falls, and the core acknowledges a
memory request only while the request for which it took the command is still
up (release 3.1). A request is therefore answered only by its own command,
and no reset creates a false transfer.

Two relations between the clocks hold the handshakes together across a
reset. With ``T`` the ``clk`` period, ``P`` the ``pclk`` period and ``B`` the
bound on a crossing path (one ``clk`` period), the core acts on a change of a
request at the latest ``B + 3T`` after it leaves its register (the path, the
sampling edge, a metastable first stage and the second stage), and its action
is registered by ``B + 4T``. That is 4.17 ns at 833 ps and 4.70 ns at 941 ps.

1. The shortest request lasts ``P`` (5.0 ns or more). It occurs when the request is
   raised at the edge at which the APB side's reset is asserted. Since ``P`` is
   longer than ``B + 4T`` at both periods, an idle core takes every memory
   request that is raised, and sees every configuration request. For the
   same reason the APB side keeps the command and data registers that a
   memory request carries until the cycle after the request falls, and
   resets them only then. A core that sees the request while it falls
   therefore takes a whole command, never a word that is changing. The
   configuration word has no reset.
2. An APB reset lasts at least ``2P`` (10 ns at 5.0 ns), so the next request follows a
   request dropped by it at least ``2P`` later. Since ``2P`` is longer than
   ``B + 4T``, the acknowledge of the dropped request has fallen before the
   next request reaches the core.

The outcome of a reset of one domain alone depends on the phase of the
handshake when that domain's reset is asserted. "May" marks an outcome that
depends on the phase of the two clocks, which software cannot choose.

====================  ================================================  ================================================
Phase                 APB reset alone (``presetn``)                     Core reset alone (``rst_n``)
====================  ================================================  ================================================
``MEM_CMD`` started,  No access is made.                                The transfer ends with ``apb_pslverr`` once
request not raised                                                      ``CORE_RESET`` is seen. The request may still
                                                                        be raised and reach the core after its reset,
                                                                        and the access may then be made.
Request up, not yet   An idle core takes the command (relation 1), and  The transfer ends with ``apb_pslverr``. The
taken                 it is made as in the next row. A core still busy  core answers the request with an error and no
                      with a command from before an earlier APB reset   access if it sees it as stale. After a short
                      may take it before it sees the request fall, and  reset it may see the request only after its
                      then makes it whole.                              stale window, and then make the access.
Command taken,        The command is made when its grant comes. A       The command is dropped, so a write does not
waiting for a grant   write lands, and a read's data is discarded.      land. The transfer ends with ``apb_pslverr``.
or a refresh lock     Nothing is answered to the APB side.
Read in progress      The read is made and its data discarded.          The transfer ends with ``apb_pslverr``.
Acknowledge up        The access is done. Nothing more happens.         The access is done, and the acknowledge stays
                                                                        up. The transfer ends with ``apb_pslverr`` if
                                                                        ``CORE_RESET`` is seen before or with the
                                                                        acknowledge, and normally otherwise.
Acknowledge falling   No effect.                                        No effect.
Configuration         The core applies the value in flight if it sees   The request is answered without being applied,
request up            it with no capture running before the request     and the APB side sends the value it holds once
                      falls, and nothing otherwise. The reset value     it sees the core out of reset. The core applies
                      follows (below).                                  it at once, since no capture is running.
Configuration         No effect. The reset value follows (below).       No effect. The value is sent again (below).
acknowledge up or
falling
====================  ================================================  ================================================

A transfer in progress when the APB side's reset is asserted is abandoned by a
master that is reset with it. A master that is not reset may keep its transfer
through the reset (release 4.1). A setup phase sets the mark
``u_apb_regs.setup_seen``, and ``u_apb_regs.setup_last`` holds whether the
edge before was a setup phase. The mark outlives an edge while the second
stage of the reset synchronizer shows ``presetn`` high, or at the edge right
after its setup phase, when the second stage can still show a reset that ended
before that setup phase. An access phase that finds the mark clear once the
domain's reset has ended is answered in the next cycle with ``apb_pready`` and
``apb_pslverr`` and starts nothing, so a ``MEM_CMD`` write held in this way no
longer writes ``DATA0`` to ``DATA3`` at their reset value of 0, and a held
``CTRL`` or ``DATA`` write no longer lands. A setup phase at the first rising
edge after ``presetn`` rises keeps its mark, and its transfer is made once the
domain's reset has ended, as in release 4.0. Since ``presetn`` is low for at
least ``2P``, the domain's reset is asserted before the pin rises and has
cleared the registers before any setup phase that keeps its mark. Neither
register has a reset of its own, since the setup phase alone sets them, and
both are known two edges after ``presetn`` falls. The mark reads ``presetn``
only through the synchronizer's two stages, as the domain's reset does. The
response of a command made after the reset never reaches ``DATA0`` to
``DATA3``. After release every APB register holds its reset value. The APB
side then sends the reset configuration, which the core applies at the next
codeword boundary, and ``CFG_SYNC`` reads 0 until it has. A ``MEM_CMD`` in the
first cycle after release waits until the core has finished any command taken
before the reset, which can add up to 3,500 ``clk`` cycles (a write behind a
refresh lock), and is then made and answered by its own access. Commands are
made in the order of their requests, so a read of a word that the earlier
command wrote returns that write's data.

After a core reset, ``CORE_RESET`` reads 1 until the core's reset has been
released and seen through the synchronizer. ``rst_n`` held low for at least
one ``pclk`` period is always seen there. A shorter pulse can go unseen, and
a ``MEM_CMD`` in flight then ends as the core answers it. Until then a ``MEM_CMD`` ends at
once with ``apb_pslverr`` and no access. A later ``MEM_CMD`` waits until the
core has answered any request still up from before the reset, and is then
made normally. A core reset abandons any refresh, so no refresh lock holds
such a request, and the wait stays within 40 ``pclk`` cycles. The core's
applied configuration returns to its reset value with the core, and the APB
side sends ``CTRL`` again once it sees the core out of reset. The status
levels (``CORE_RESET`` and the core's flag that its configuration is not yet
valid) cross through synchronizers that no reset clears, so the first read
of ``STATUS`` after an APB reset shows the core's state.

In release 4.0 a master that was not reset and held a transfer through an APB
reset had it made after release on the reset registers. That release's
erratum and its software rule are given in the interface description.

In release 3.0 the completion of a command taken before an APB reset
acknowledged the first ``MEM_CMD`` after the reset, if that command was still
waiting when the new request arrived. The new command was then never made, a
read returned the earlier command's data, and a write was lost. A core reset
while the APB side took an acknowledge could also change the error flag under
it. That release's erratum and its software rule are given in the interface
description.

The modes are ``func`` (``test_mode`` and ``scan_en`` held at 0) and ``shift``
(``test_mode`` held at 1). In ``shift`` one tester clock of 10 ns drives
``clk`` and ``pclk`` in phase. The chip brings it to the two pins through
separate paths, so the constraints give each pin a clock of its own, ``shift``
and ``shift_pclk``, timed together as related clocks, with the tester clock
skew that the chip is allowed between the pins added to their uncertainty
(see Scan shift and the tester clock). ``scan_en`` is an input like any other
there, with 2.0 ns of input delay, so its buffer tree to every SE pin and clock
gate is timed at the shift rate and repaired for hold. ``test_mode`` takes each reset
pin past its synchronizer to the first plain flip-flop, so that the resets are
controllable in test. Clock gates are
``ICGx1_ASAP7_75t_L`` behind one wrapper, with SE driven by ``scan_en``. The
gated groups are the two shadow banks, each pattern accumulator, the refresh
engine, the capture word register and the APB registers.

Scan uses eight chains, seven of ``clk`` flops and chain 7 of ``pclk`` flops,
each between its own ``scan_in`` and ``scan_out`` pins. They are stitched by
location after placement and stitched again once the clock trees are built.
The second order takes the leaves of each tree depth first, so that
neighbouring leaves share the longest common path, and the flops of a leaf
nearest first. The ``clk`` order is then cut into seven equal chains. A hop
from one flop to the next on the same leaf has about 15 ps of hold slack at FF
in ``shift``, while a hop between leaves loses the skew and the derate of the
paths that the two leaves do not share, which cost about 3,800 hold buffers in
1.1. Where a hop between leaves still misses the 10 ps hold margin, a lock-up
latch (``DLLx1_ASAP7_75t_L``, transparent while its clock is low) is placed on
the launching flop's leaf, so the next flop sees the new bit half a shift cycle
after its edge. A latch adds no bit to its chain and does not invert. No chain
crosses between the two trees. The chains, their lengths, parities and
latches stand in the scan description of the hand-off views.

The ``pclk`` tree reaches 222 clock pins against about 10,600 on ``clk``, so it
comes out shorter. Buffers (``BUFx4_ASAP7_75t_L``) are therefore added at the
``pclk`` root, one at a time, until the mean arrival of ``pclk`` at its
registers is within half a buffer's delay of that of ``clk`` at SS, so that a
chip that balances its tester clock to the two pins finds the two trees equal
as well. In ``func`` the clocks stay asynchronous, and the port budgets of the
APB count from the mean arrival of ``pclk``, so they move with it.

Scan shift and the tester clock
-------------------------------

The chip may deliver the tester clock to ``clk`` and ``pclk`` up to 100 ps
apart in either direction, at every corner. This is a requirement on the chip's
test clock. The two pins lie 1.15 um apart on the west edge, and a chip meets it
by balancing them as two ends of its tester clock, whatever its functional core
and APB trees do. The block needs no tighter value, since no path that shift
uses runs between the domains. The ``shift`` constraints add the allowance to
the uncertainty of every path between ``shift`` and ``shift_pclk``, on top of
the 8 ps and 28 ps of each clock.

Only scan data and the test controls are used in ``shift``, and no chain
crosses between the domains, so no path between the two clocks that shift
uses carries data from one register to another. Paths between the two clocks
that end on the data pin of a register or on the enable of a clock gate are
bounded there like the crossings of ``func``, by one core period with
``-ignore_clock_latency``, and their hold is cut, for these reasons:

* ``scan_en`` is 1 at every SE pin of a scan flop and of a clock gate in
  ``shift``. Its tree is made of buffers and inverter pairs alone, which the
  repair stage and the scan description check at every SE pin. A scan flop
  (``SDFH*``) with SE at 1 takes SI and never D, and a clock gate with SE at 1
  passes its clock whatever its enable.
* The plain first stage of every synchronizer drives only the D pin of the
  scan flop behind it, which sign-off's crossings check holds to the
  synchronizer's structure. What it captures in ``shift`` therefore reaches no
  register.

With one clock at both pins, as in release 2.0, these paths were timed for
hold between the two trees and held 83 hold buffers in the routed block (run
r09). They ended on the configuration and memory command registers that take
the other domain's handshake data, on the synchronizers' first stages and on
the enable of an APB clock gate. What stays timed between the clocks is
``scan_en`` to the SE pins of the ``pclk`` registers, which meets hold with the
allowance through its own buffer tree.

Capture is not timed for hold between the domains in either mode. In ``func``
the clocks are asynchronous, and in ``shift`` the hold of the paths above is
cut. Test
patterns must therefore capture the two domains in separate cycles, pulsing
``clk`` or ``pclk`` alone, as for any two asynchronous domains, and treat the
second stage of every synchronizer as unknown after a capture of the other
domain.

Speed grade
===========

Release 3.0 runs ``clk`` at 833 ps (1.2 GHz) with the function of release
1.1. A copy detects one bit per core cycle, so four copies carry
4 / 0.833 ns = 4.80 Gb/s against 4.25 Gb/s at 941 ps. Hold, the port budgets
and the shift clock don't depend on the core period, so a block closed at
833 ps also meets 941 ps.

The port budgets stay those of the limits. They count from the mean arrival of
the clock at the registers, so the insertion delay of the tree is not part of a
port path. What they leave inside the copy at 833 ps, after the 28 ps of setup
uncertainty, is:

=======================  =========  ===============  ===============
Ports                    Budget     Left at 833 ps   Left at 941 ps
=======================  =========  ===============  ===============
``bus_in_*``, north      470 ps     335 ps           443 ps
``bus_out_*``, south     470 ps     335 ps           443 ps
``det_*``, east          515 ps     290 ps           398 ps
``apb_*``, west          2.0 ns     2.97 ns          2.97 ns
=======================  =========  ===============  ===============

The bus stage and the ``det_*`` output registers sit beside their pins, so a
port path is a register, a port buffer and a short wire, and every budget
still closes. The worst setup slacks at SS in run so17 are +129.0 ps from
``bus_in_data``, +153.5 ps to ``bus_out_slot`` and +125.6 ps to ``det_llr``.
The north and south budgets add to 940 ps, more than the period, because each
one stands for a neighbour that uses all of the rest. Between two copies of the stack the real hop is the upper copy's bus
stage, its south pin, the abutting north pin and the lower copy's bus stage.
Timed from the views at 833 ps with both ``clk`` pins in phase (``make
bus-hop``, run r13), it keeps 425.5 ps of setup slack at SS and 85.2 ps of hold
slack at FF.

Nothing changes at the pins. The chip must clock ``clk`` at 833 ps with the
same insertion and skew limits, and every crossing of the block is bounded by
one core period. Counts in core cycles, such as the refresh schedule and the
fold's window, stay as specified and take 11% less time.

Floorplan
=========

The block is a rectangle twice as wide as tall. Its size follows from the cell
area and the utilization target of 56%, where utilization is the area of the
standard cells (taps included) and macros over the core area, measured on the
routed block.

Release 2.0 sizes the outline from the routed cell area of run r08, the 1.1
function laid out in the 1.1 outline with the scan chains in the clock trees'
order and the two trees balanced in shift mode. Those two changes removed about
5,100 hold buffers, so the 1.1 outline (r03's area) came out at 54.26%.

==============================================  ==================
Item                                            Area
==============================================  ==================
four ``fakeram_256x128`` (16.72 x 84.0 um)      5,618.0 um2
two ``fakeram_256x64`` (16.72 x 42.0 um)        1,404.5 um2
standard cells with taps, routed (r08)          8,016.3 um2
core at 56%: (7,022.4 + 8,016.3) / 0.56         26,855 um2
==============================================  ==================

A 2:1 core of 26,855 um2 is 231.8 x 115.9 um, which is 430 rows of 0.27 um
(116.10 um). The die height must be a whole number of M4 tracks (0.048 um) and
of M6 tracks (0.064 um), because the copies are stacked at the die height: the
west and east pins of every copy then lie on the chip's tracks, and ``make
check-stack`` routes them in a stack of four. With the south margin of 2.16 um
and a north margin of at least 2 um, the next such height is 120.384 um (627
times 0.192 um), which leaves 2.124 um north. The die is twice as wide, 240.768
um, and the core 4,304 sites of 0.054 um (232.416 um), with 4.32 um west and
4.032 um east. The south and west margins put the SRAM pins on track.

The core is 232.416 x 116.10 um (26,983.5 um2), which is 55.73% at the area of
r08 and leaves about 70 um2 for the repair of the denser placement. Release
4.0 keeps this outline: the 3.1 logic synthesized afresh, with 49.5 um2 of
spare cells, comes to 55.86% routed (run r18), which leaves about 30 um2
under the limit, so the footprint and pins of 2.0 stay. The die is
240.768 x 120.384 um (28,984.6 um2, 2.5% less than the 29,729.0 um2 of 1.1).
The project's sign-off configuration holds it to at most 28,985 um2 as a goal,
under the specification's ceiling of 29,788 um2. Releases 1.0 and 1.1 used a core
of 235.44 x 117.72 um and a die of 243.84 x 121.92 um, from the routed area of
r03.

Every SRAM sits flush with the south core edge and is never rotated by 90
degrees, so the 32 um of rows above the 84 um columns form one row region along
the whole north side. The SRAM pins are on the west edge of the macro in R0, so
a macro in MY has its pins on the east. The columns follow the data flow from
west to east:

======  ==========================================  ==========  ==============
Order   Column                                      Width (um)  Orientation
======  ==========================================  ==========  ==============
1       APB registers, crossings, reset             14 or more
        synchronizers, beside the west pins
2       SB0                                         16.72       MY, pins east
3       capture channel with the bus column         18 or more
4       SB1                                         16.72       R0, pins west
5       PA0 above PA1, one column                   16.72       MY, pins east
6       front end: shadow banks, window registers,  about 50
        filters, branch metrics
7       ACS and SOVA, adaptation delay line         about 22
8       ST0                                         16.72       MY, pins east
9       channel for accumulators, fold and          about 28
        refresh engine
10      ST1, at the east edge                       16.72       R0, pins west
======  ==========================================  ==========  ==============

Both sample buffers face the capture and read logic, PA faces the shadow banks,
and both statistics memories face the fold channel. The north and south bus
pins share their x positions in the capture channel, so each ``bus_out_*`` pin
lies exactly under its ``bus_in_*`` twin on M5, and two copies abut with no
routing between them. The ``det_*`` output registers sit in the north row
region beside the east pins. The refresh engine's write bus to PA crosses the
front end with a register slice. No row segment beside a macro is narrower
than 14 um, and every row segment has taps within 30 um of every cell.

Spare cells
===========

From release 4.0 the block carries spare cells, so that a later fix can be
made by changing metal alone. The spare set is derived from the two functional
changes that the block has had, mapped by hand onto single gates, with the
signals that the logic already has reused where they exist. The block's
flip-flops have an inverted output alone (QN), so a fix that needs a
register's true value takes an inverter for it.

==============================================  ==============================
Function, change of release 1.1                 Gates
==============================================  ==============================
store context equals the fold's context         5 XOR2, 1 NOR3, 1 NOR2, 1 AND2
set term of ``fold_written``                    1 AND3, 1 AND2, 1 INV, 1 NOR2
``fold_written``, cleared by reset or           1 scan flop, 1 INV on QN,
``fold_done``                                   1 OR2, 1 NOR2, 1 AND2
cancel term at ``fold_done``                    1 AND3, 1 OR2
``written_after_fold`` load value               1 OR2
==============================================  ==============================

==============================================  ==============================
Function, change of release 3.1                 Gates
==============================================  ==============================
``mem_owned``, set on a take, held while the    1 scan flop, 1 INV on QN,
request is up, cleared by reset                 1 AO21, 1 INV, 1 AND2
``mem_owned`` guard on ``mem_complete``         1 AND2
``command_reset``                               1 INV, 1 AND2
clock gate enables of the command and data      wiring only
registers
acknowledge of each of the two sinks            1 INV and 1 AND2 each
==============================================  ==============================

The 1.1 change takes 19 gates and a flip-flop (5 XOR2, 3 NOR2, 3 AND2, 3 OR2,
2 AND3, 2 INV, 1 NOR3), the 3.1 change 11 gates and a flip-flop (5 AND2, 5
INV, 1 AO21). A fix draws on the two clusters nearest to the logic that it
changes, so one cluster holds half of the larger need of each kind, rounded
up. A fix in metal also needs buffers where its new wires are long or where a
new flip-flop input needs hold delay, so each cluster adds two buffers, and a
tie-high cell gives a fix a constant 1. Every spare is LVT, the block's main
flavour, so a fix never moves the SLVT share.

=====================  =========================  =====  ==============
Kind                   Cell                       Count  Name
=====================  =========================  =====  ==============
exclusive or           ``XOR2x1_ASAP7_75t_L``     3      ``xor2_0..2``
and                    ``AND2x2_ASAP7_75t_L``     3      ``and2_0..2``
three-input and        ``AND3x1_ASAP7_75t_L``     1      ``and3_0``
or                     ``OR2x2_ASAP7_75t_L``      2      ``or2_0..1``
nor                    ``NOR2x1_ASAP7_75t_L``     2      ``nor2_0..1``
three-input nor        ``NOR3x1_ASAP7_75t_L``     1      ``nor3_0``
inverter               ``INVx1_ASAP7_75t_L``      3      ``inv_0..2``
and-or                 ``AO21x1_ASAP7_75t_L``     1      ``ao21_0``
buffer                 ``BUFx2_ASAP7_75t_L``      2      ``buf_0..1``
scan flip-flop         ``SDFHx1_ASAP7_75t_L``     1      ``flop_clk``
tie low                ``TIELOx1_ASAP7_75t_L``    1      ``tielo``
tie high               ``TIEHIx1_ASAP7_75t_L``    1      ``tiehi``
=====================  =========================  =====  ==============

A cluster is named ``spare_`` with its region and its index, and each cell
adds its name from the table, so ``spare_frontend3_xor2_1`` is the second
XOR2 of the fourth cluster of the front end, and ``get_cells
spare_*_and2_*`` finds every spare AND2. Every gate input and each
flip-flop's D are tied low through the cluster's ``tielo`` cell on the net
``spare_<cluster>_low``. Every gate output and the ``tiehi`` output are left
open. A fix disconnects the inputs that it uses from that net.

The spare flip-flops are clocked and in the scan chains: CLK is on its
clock's port net when the spares are placed, so the tree gives it a leaf like
any register, SE is on ``scan_en``, and SI and QN are in a chain. A flip-flop
that a fix takes then already has a leaf of the clock tree, a place in a chain
and the tree's insertion and skew, so the fix changes no clock net, and the
tree and skew targets cover it. A tied flip-flop would need a new clock wire
from the nearest leaf, which moves the skew that the chip has balanced. A fix
that takes one moves its D from the tie net, so the chain and the shift are
unchanged. Each cluster has a flip-flop on ``clk``. The APB strip holds both
domains, so its clusters have a second flip-flop on ``pclk``, named
``flop_pclk``.

Clusters are spread over the row regions by where fixes are likely. A region
is the strip or channel between two macro columns, from the south core edge
to the top of the macros, or the north row band above them. A fix in metal
adds a wire from the changed logic to the cluster and one back. At SS an
``AND2x2_ASAP7_75t_L`` slows by 2.36 ps per fF of load (its Liberty table from
0.6 to 7.5 fF), and the routing estimate gives 0.173 fF and 32.3 ohm per um,
so a wire of L um costs about 0.41 L + 0.0028 L^2 ps and the pair twice that.
Each region gets the largest distance from any of its points to a cluster
(its reach) at which the pair stays within a share of the 833 ps period:

================  ==========================================  =====  ==========  =========
Region            Contents                                    Reach  Pair costs  Clusters
================  ==========================================  =====  ==========  =========
APB strip         APB registers, crossings, core control      25 um  24 ps, 3%   1 by 3
capture channel   capture, SB0 and SB1 interfaces, bus stage  25 um  24 ps, 3%   1 by 3
front end         PA interface, shadow banks, filters,        38 um  39 ps, 5%   2 by 3
                  metrics, ACS, SOVA
statistics        fold, refresh engine, ST0 and ST1           25 um  24 ps, 3%   1 by 4
channel           interfaces
north band        output registers and logic above macros     38 um  39 ps, 5%   6 by 1
================  ==========================================  =====  ==========  =========

The control logic and the SB and ST interfaces, where both earlier changes
fell, get the shorter reach and so the denser clusters. The PA interface
lies along the west edge of the front end and shares its reach. Within a
region of width w and height h the clusters stand at the centres of an nx by
ny division, which keeps every point within w/2nx + h/2ny of one, and the
division with the fewest clusters within the reach is taken. The layout has
22 clusters and 465 spare cells (49.5 um2, 0.18% of the core).

A fix of the larger size also takes the second-nearest cluster, about one
division pitch further: up to 52 um from a flip-flop in run r18, whose pair of
wires then costs about 58 ps at SS. Such a fix fits only where its logic has that much slack,
and otherwise needs two fixes of half the size or a new base layout. The
floorplan check reports the distance to the nearest and to the second-nearest
cluster of every flip-flop.

Spares are placed before global placement, at the site nearest the centre
that keeps the cluster clear of the taps, in one row, and locked. The gates
and tie cells are marked so that no repair resizes, buffers or removes them,
and their tie nets so that no repair buffers them. The flip-flops are left
open to the scan stitching, which connects their SI and QN, and are locked in
place like the rest. The floorplan check (``scripts/check_floorplan.tcl``)
holds the clusters, their mix, the tie-offs, the open outputs and the reach of
every flip-flop on the placed design.

Release 4.1 on the spares
-------------------------

Release 4.1 is the first fix made on the spares alone. Its change
(``eco/rtl.patch``) is mapped by hand onto the spare kinds, and
``eco/mapping.tcl`` lists every pin that it moves. The APB registers' start
logic lies in the front end, about 20 um east of ``spare_frontend4``, and the
pins ``apb_psel`` and ``apb_penable`` and the APB reset synchronizer lie in
the APB strip beside ``spare_apb2`` and ``spare_apb1``, so the change takes
those three clusters.

==============================================  ==============================  ====================
Function, change of release 4.1                 Gates                           Cluster
==============================================  ==============================  ====================
``apb_psel`` after a buffer, as every port      1 BUF                           ``spare_apb2``
reaches logic
setup phase (``apb_psel`` and not               1 INV, 1 AND2                   ``spare_apb2``
``apb_penable``)
``setup_last``, with a buffer that holds its    ``flop_pclk``, 1 BUF, and 1     ``spare_apb1``,
path from ``apb_psel`` above the hold time      INV on QN                       INV in ``spare_apb2``
hold term (second stage's QN or                 1 OR2                           ``spare_apb2``
``setup_last``)
``setup_seen`` next state                       1 AO21                          ``spare_apb2``
``setup_seen``                                  ``flop_pclk``, 1 INV on QN      ``spare_apb2``
transfer start gated by the mark                1 AND2                          ``spare_frontend4``
``unseen_access``                               1 INV, 1 AND2                   ``spare_frontend4``
next states of ``apb_pready`` and               1 OR2 each                      ``spare_frontend4``
``apb_pslverr``
==============================================  ==============================  ====================

The change takes 13 gates (3 AND2, 4 INV, 3 OR2, 2 BUF, 1 AO21) and two
flip-flops: ``buf_0``, ``inv_0``, ``inv_1``, ``inv_2``, ``and2_0``,
``or2_0``, ``ao21_0`` and ``flop_pclk`` of ``spare_apb2``, ``buf_0`` and
``flop_pclk`` of ``spare_apb1``, and ``and2_0``, ``and2_1``, ``inv_0``,
``or2_0`` and ``or2_1`` of ``spare_frontend4``. Without the two buffers that
is as many gates as the 3.1 change from which the set was derived, with one
flip-flop more, and it fits the plan of two clusters for the gates with the
flip-flops of a third. Each cluster keeps every kind but the inverters and the
AO21 of ``spare_apb2``, the OR2s of ``spare_frontend4`` and the ``pclk``
flip-flops of ``spare_apb1`` and ``spare_apb2``, so ``spare_apb0`` holds the
last spare flip-flop on ``pclk``. No input is left over for a tie cell. The flip-flops keep their leaves of the ``pclk`` tree and
their places in chain 7, and only their D moves. The output of the transfer
start's AND5 moves to the new net ``u_apb_regs.access``, and the nets that it
fed (``start``) and the D pins of ``pready_q`` and ``pslverr_q`` take the new
gates' outputs. 13 nets are new and 11 nets of 4.0 change: the two pins, the
second stage's QN, the two flip-flops' QN, the start, the two old next states
and the three tie nets.

The longest new wire, the mark from ``spare_apb2`` to ``spare_frontend4``,
runs about 105 um, beyond the strip's reach. Every new path lies in the
``pclk`` domain, whose 5 ns period has room for it. The path from
``apb_psel`` to ``setup_last`` has one gate and missed its hold time at FF by
4.1 ps without the buffer.

The fix is made on the routed 4.0 database (``make eco41``,
``flow/eco41.tcl``). The stage moves each listed pin, lifting the marks that
keep repairs off the spares, their tie nets and the nets they join, and puts
them back once the nets are routed. A net that the mapping names is either one
of its listed new nets or a net of 4.0, so a misspelt name stops the stage. An
incremental global route and a detailed route of the changed nets follow, with
every other wire loaded as it stands. The stage stops if a cell was added,
removed, moved or resized, or if the router's check or the wiring check finds
a fault. The post-route repair, fill, extraction and GDS stages of 4.0 then
run on the result, and change nothing.

The router chooses the layers of the new wires. The nets of 4.0 that the
mapping cuts (the start, ``pslverr``'s next state and ``apb_penable``) already
run on M5 and M6, so those layers change with them. A layer bound on the new
nets was tried and had no effect in the incremental route (run e03). The
layer-by-layer comparison of the two GDS files (``make eco41-masks``,
``scripts/compare_masks.py``) finds M2 to M6 and V1 to V5 changed, ten masks,
and M1, V0, V6 to V9, M7 to M9 and every layer of the cells unchanged. The new
V1 vias stand inside the cells' M1 pins, so the M1 mask is unchanged, but
sign-off counts each new via on a pin as a change of M1. Its configuration of
the ECO therefore holds V6 to V9 and M7 to M9, and the mask comparison holds
M1.

Power and clock plans
=====================

The grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps as the block's
supply pins, where the chip grid on M8 and M9 connects. M5 straps cross every
SRAM to reach its M4 supply pins. Signals route on M1 to M7. For static IR
drop, each 256x128 SRAM draws 2.5 mW and each 256x64 SRAM 1.5 mW when active,
and the limit of 3% per rail is shared with the chip grid above.

The clock enters at the middle of the west edge. The tree uses LVT buffers with
wire on M5 and M6, and the SRAM clock pins are balanced with the register tree,
for an insertion delay of at most 350 ps and a skew of at most 80 ps at SS,
SRAM pins included.

The 36 registers of the bus stage take the clock from the net one level
above their leaf buffers, so they are clocked about 25 ps before the tree's
mean arrival. The pass-through then launches earlier, and its input, whose
minimum delay of 0 ns counts from the mean arrival, needs less hold delay, so
the hop from one copy to the next gains on both ends: 450.3 ps of setup slack
at SS in run r18, against 418.6 ps with the registers on their leaves (r17).
Sign-off holds every register on a port path within 5% of the period (41.7
ps) of the mean arrival.

Decoupling capacitance
======================

From release 4.0 the rows hold decap cells beside the logic that draws the
most charge. The need follows from the charge that the logic draws in one
cycle, the capacitance that the quiet logic and the grid already give, and the
droop that the cells can take.

The decap cells are the kit's ``DECAPx1`` to ``DECAPx10`` in LVT. Each is a
cross-coupled pair, in which the PMOS holds the NMOS gates at VDD and the NMOS
holds the PMOS gates at VSS, and ``DECAPxN`` has N devices of each type with 3
fins at 20 nm. Their capacitance between VDD and VSS is simulated on the kit's
extracted cell netlists with its BSIM-CMG models, as the imaginary part of the
supply admittance at 1 GHz about the operating point (``make
decap-capacitance``, ``scripts/decap_capacitance.py``). A slow step of 5% of
the supply gives ``DECAPx10`` 0.3% more at every corner. The extracted
netlists leave out the coupling of the cells' own rails.

==========  ==========  =======  =======  =======  =============
Cell        Area (um2)  TT (fF)  SS (fF)  FF (fF)  TT (fF/um2)
==========  ==========  =======  =======  =======  =============
DECAPx1     0.0583      0.566    0.495    0.668    9.7
DECAPx2     0.0875      1.146    1.004    1.350    13.1
DECAPx4     0.1458      2.215    1.931    2.624    15.2
DECAPx6     0.2041      3.284    2.858    3.897    16.1
DECAPx10    0.3208      5.420    4.709    6.441    16.9
==========  ==========  =======  =======  =======  =============

TT is 0.7 V and 25 C, SS 0.63 V and 100 C, and FF 0.77 V and 0 C. The same
simulation gives a quiet ``INVx2_ASAP7_75t_L`` 0.66 fF with its input low and
0.84 fF with it high, about half of its 1.24 fF input pin, which is the gate
of the device that is on.

The need is taken at TT, on the workload that gives the power figure, at 833
ps. The figures of the logic come from the routed 3.1 block and its sign-off
run so20 (``make intrinsic-capacitance``, ``scripts/intrinsic_capacitance.py``).
They rest on a zero-delay simulation and on the typical-only SRAM views, so
they are estimates.

=======================================================  ===========
Item                                                     Value
=======================================================  ===========
logic power at TT, SRAMs and leakage apart (so20)        22.16 mW
capacitance switched per cycle, P / (V^2 f)              37.7 pF
charge per cycle, C V at 0.7 V                           26.4 pC
charge above the average current, half of it             13.2 pC
droop that the block may add, 5% of 0.7 V                35 mV
capacitance needed, 13.2 pC / 35 mV                      377 pF
quiet nets: input pins at half, 54.3 pF, and wires,      92.5 pF
46.0 pF, less the 7.8% of net load that switches
quiet cells beyond their input pins, 0.7 fF/um2 over     5.5 pF
7,865 um2 of logic
grid, M5 and M6 straps side by side                      0.4 pF
capacitance present                                      98 pF
decap needed, 377 pF less 98 pF                          279 pF
=======================================================  ===========

The chip's grid and package supply the block's average current, so within a
cycle the decap and the quiet logic supply only the charge drawn above it. The
clock tree and the flip-flops switch at the clock edge and the logic settles
within about half of the 833 ps period at TT, so the cycle's charge is taken
as drawn in its first half at twice the average, and half of it comes from
capacitance on the block. The cells are timed at SS at 0.63 V, 10% under the
nominal 0.7 V. The static drop takes up to 3% of that (the specification's
limit), the chip's regulation and package are given 2%, which the
requirements leave open, and the block's own droop within a cycle the
remaining 5%. A net that does not switch holds its load between the rails
through its driver, and each input pin on it couples the rails through the
gate of the device that is on, about half of the pin's capacitance. The SRAMs
are left out on both sides: the macros' views give neither their switched
charge nor their array's capacitance, so each macro is taken to decouple its
own accesses.

The need, 279 pF, is 16,500 um2 of ``DECAPx10``, more than the rows leave
free at 56% (about 11,900 um2), so the block holds part of it and the chip the
rest. The decaps are placed after global routing and before detailed
routing, so the router keeps clear of their M1. The core is cut into tiles of
10 um, and each tile gets the share of the need that its cells' power has,
estimated at SS with one activity on every net. A tile that cannot hold its
share passes the rest to the tiles with room, the most powerful first, so in
the end every gap takes what it can. Each gap between cells keeps 5 sites
(one ``BUFx2``) free for the repair after routing, which added 4 buffers in
run r18, and the rest takes decaps, the largest first. A fix in metal needs no
site, since it uses the spare cells. Filler cells then fill what is left after
routing.

In run r18 the rows take 73.8 pF of decap (4,600 um2), 26% of the need. With
the block's own capacitance alone, 13.2 pC over 172 pF, the droop would be 77
mV (11% of 0.7 V), against the 5% allowed, so the rest of the need, about 205
pF for each copy, is for the chip to place in its own rows beside the stack
or in the package, as the integration notes say. At SS the
capacitance of the cells falls by about 13% and the charge by 10%, so the droop
there is about the same share of the lower supply.

Decap cells are physical cells, like fillers, so they count for nothing in the
utilization figure (cells with taps plus macros over the core) that the
floorplan check and sign-off's placement check hold at 56%. The floorplan
check reports the decap area and the utilization with decaps counted beside
it. The hand-off netlist leaves them out and the netlist for layout versus
schematic at the chip keeps them (``ddnp_lvs.v``), since they hold
transistors. The kit's Liberty has no decap cells, so their leakage (21.7 pW
for a ``DECAPx10`` at TT in simulation) is not in the power at TT.

Limits
======

The known limits of the design are listed here with the figures that bound
them.

Coefficient saturation at low noise
-----------------------------------

Below the coefficient range of the refresh (``sigma`` under 4.01) the newest
coefficient of a pattern saturates at 511 and detection continues with it, as
described under Refresh engine. The cost at ``sigma`` = 3 is measured by
``test_saturated_newest_coefficient_at_sigma_3`` in
``tests/test_operating_range.py``.

The test runs the channel model with a noise sigma of 3 on every pattern and
its other settings at their defaults, from seed 5. The context is loaded from
four codewords of known bits, adapts and refreshes on its own decisions for 8
codewords, and then holds its statistics. From these ST words the model's
refresh gives the specified parameter words, and a floating-point refresh gives
coefficients without the 10-bit limit. Both sets detect the same 100 codewords.
The floating-point detector also leaves out the rounding of the products and
of the metric, the clip at 511 and the modulo 4096, and it takes
``lv = 32 ln(sigma)``. Its decisions, hard-bit survivors and output order are
those of this specification.

The estimated ``sigma`` is 2.6 to 3.1, and the newest coefficient saturates in
all eight patterns, at 1.996 against 2.63 to 3.06 without the limit.

=================================  ==========  =======  ==============
Detector                           Bit errors  Bits     Bit error rate
=================================  ==========  =======  ==============
specified, saturating              0           409,600  below 7.3e-6
floating point, without the limit  0           409,600  below 7.3e-6
=================================  ==========  =======  ==============

The bound is the 95% upper confidence bound for no error in 409,600 bits.

The errors do not show the distortion of the filter, but the prediction error
does. It is ``(w[p] - m[p][beta]) / c[p][0]`` on the true branch, with the
coefficient read as a number (1.996 when saturated), in sample units over steps
64 to 4095 of the measured codewords. Its mean square in the specified detector
exceeds that of the floating-point detector as follows.

===================  ================
Patterns             Increase
===================  ================
2 and 5              0.45 and 0.43 dB
0, 1, 3, 4, 6 and 7  0.06 to 0.13 dB
===================  ================

Patterns 2 and 5 have two transitions and the strongest noise correlation of
the channel model (0.5), so their prediction leans most on the older sample,
which the saturation overweights.
Part of the smaller increases comes from the rounding of the fixed-point path
rather than from the saturation. The test requires no bit error from either
detector, the newest coefficient saturated in every pattern, no increase above
0.6 dB, and a largest increase of at least 0.3 dB.

At ``sigma`` = 3 the saturation therefore costs little. No bit error is seen,
and the prediction error of the two most correlated patterns grows by less than
half a decibel. The levels of the channel model lie 45 apart, 15 times the
noise sigma, so no error rate can be measured at this noise in a test of this
length. The test does not measure the cost at a lower signal level or a smaller
``sigma``, where the distortion is larger.
