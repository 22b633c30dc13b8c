Blackthorn-SVR specification
============================

Blackthorn-SVR is the receive equalizer of one lane of a Stokes-vector
direct-detection optical DSP. Every core cycle it takes 32 samples at two
samples per symbol of each Stokes component (S1, S2, S3) from the ADC
deserializer, and returns 16 PAM4 decisions for each of the three tributaries
to the FEC decoder. At 1.125 GHz that is 18 GBd per tributary and 108 Gb/s of
decisions.

Sixteen copies of one hardened tile, ``eq_tile``, each produce one symbol per
cycle. The control top, ``blackthorn``, captures the samples beside each tile,
holds the shadow coefficient sets, runs an inverse QR-RLS engine that tracks
the polarization state, and hosts an AHB-Lite register file on the fabric
clock. This document fixes every number that the reference model, the RTL and
the testbench share. Ports and registers are in :doc:`interface`.

The kit is ASAP7. There are no memories or other macros apart from the tile.

Data flow
---------

A sample word enters on the west pins and is captured straight into a register
bank beside each tile (the ``adc`` stage). The tile runs two FFE stages, the
polarization inverse and the slicer, and its decision registers drive the east
pins through the top's output buffers. There is no back-pressure: the pipeline
advances on every edge and a valid bit travels with each word as a tag. Data
registers of a stage load only when the word entering that stage is valid, so
the decisions on ``fec_data`` hold their last valid value while
``fec_valid`` is low.

.. table:: Register stages

   ===== ========= ======================= ==================================================
   cycle stage     where                   work
   ===== ========= ======================= ==================================================
   1     ``adc``   top, a copy per tile    capture the tile's window and the valid bit
   2     ``ffe_a`` tile                    Booth partial products and the first reduction
   3     ``ffe_b`` tile                    remaining reduction, final add, round, saturate: y
   4     ``mix``   tile                    inverse partial products, carry-save reduction
   5     ``slice`` tile                    final add, round, saturate, compare: decisions
   ===== ========= ======================= ==================================================

Every pipeline register's name starts with its stage. The latency from the
edge that captures a word at the input pins to the edge that launches its
decisions at the output pins is 5 edges, counted inclusively, against the
specification's bound of 14. The testbench measures it as the figure
``latency_cycles``.

Numbers and rounding
--------------------

All arithmetic is integer two's complement. ``rne(v, n)`` divides ``v`` by
``2**n`` and rounds to the nearest integer, ties to even. ``satN(v)`` clamps
``v`` to the range of an N-bit signed number. ``v >>> n`` is the arithmetic
shift right (floor division by ``2**n``).

.. table:: Formats

   ============================ ======= ============ ====================================
   quantity                     bits    binary point value of 1.0
   ============================ ======= ============ ====================================
   sample ``s``                 6       integer      (range -32 to 31)
   FFE coefficient ``c``        8       Q1.6         64
   FFE output ``y``             10      integer      8 per sample step at unit gain
   inverse coefficient ``m``    12      Q1.10        1024
   soft value ``v``             8       integer      4 per sample step at unit gain
   threshold ``h``              8       integer      compared with ``v``
   PAM4 target level            8       integer      in the units of ``v``
   ============================ ======= ============ ====================================

Window
~~~~~~

``x[c][j]`` is sample ``j`` of component ``c`` in the current valid word
(``j = 0`` is the earliest, 31 the latest). Negative indices reach into the
history: ``x[c][-1]`` is sample 31 of the previous valid word, ``x[c][-2]``
sample 30, and so on. The history holds the last ``FFE_TAPS - 2`` samples of
each component, is cleared to zero by core reset and advances only on valid
words, so the first valid word after a reset sees zeros.

Tile ``k`` (0 to 15) computes symbol ``k`` of the word. Its tap ``i`` (0 to
``FFE_TAPS - 1``) takes sample ``2k + 1 - i``. Tap 0 is the latest sample.

FFE
~~~

For each component ``c``::

    acc[c] = sum over i of c_ffe[c][i] * x[c][2k + 1 - i]
    y[c]   = sat10(rne(acc[c], 3))

With a single centre tap of 1.0 (64), ``y = 8 * s``. The sum fits in 18
bits at 11 taps.

Inverse and slicer
~~~~~~~~~~~~~~~~~~

For each tributary ``t``::

    acc[t] = m[t][0] * y[0] + m[t][1] * y[1] + m[t][2] * y[2]
    v[t]   = sat8(rne(acc[t], 11))
    level  = (v >= h[t][0]) + (v >= h[t][1]) + (v >= h[t][2])

All three comparisons are signed. Their count works whatever the order of the
thresholds. The level is sent Gray coded:

======= ==========
level   decision
======= ==========
0       ``2'b00``
1       ``2'b01``
2       ``2'b11``
3       ``2'b10``
======= ==========

The identity inverse gives ``v = 4 * s``. A PAM4 signal at sample levels
-24, -8, 8 and 24 therefore lands at -96, -32, 32 and 96, and the default
thresholds -64, 0 and 64 lie half way.

Coefficient sets and swaps
--------------------------

A coefficient set holds, for one tile, the FFE taps (``24 * FFE_TAPS``
bits), the inverse (108 bits) and the thresholds (72 bits). Every tile uses
the same set. The set is kept in three places:

#. the staging set in the fabric domain, written by software;
#. the shadow set in the core domain, in sixteen identical copies, one beside
   each tile;
#. the active set inside each tile, in three banks (FFE, inverse,
   thresholds), each behind its own clock gate.

Shadow writes
~~~~~~~~~~~~~

The shadow copies are written together, in one cycle, from one of three
sources: a commit (the groups that the commit selects), the RLS engine (the
inverse only) or core reset (the reset set, on every edge while core reset
is asserted). A commit and an engine write that would land on the same edge
are resolved in favour of the commit, and the engine's update is discarded
(see `RLS engine`_).

Swap timing
~~~~~~~~~~~

The swap controller raises the strobe ``swap`` for one cycle every
``SWAP_PERIOD`` cycles. Call ``E`` the edge at which the tiles sample
``swap`` high. The word captured at the ``adc`` stage on edge ``E`` is the
first word computed with the new set. Inside the tile:

============ ============================= ==========================
bank         loads on edge                 delay after ``swap``
============ ============================= ==========================
FFE          ``E``                         0
inverse      ``E + 2``                     2
thresholds   ``E + 3``                     3
============ ============================= ==========================

Each bank therefore loads exactly when that word reaches the stage that uses
it, and every symbol is computed with one whole set. All sixteen tiles
receive the strobe on the same edge, so they change on the same word.

The shadow must not change between the first and the last bank load. Shadow
writes are deferred on edges ``E``, ``E + 1`` and ``E + 2``. A write on edge
``E - 1`` is taken by all three banks. The swap window is four edges
(``E - 1`` to ``E + 2``), and the least nonzero swap period is the window
plus one, ``SWAP_MIN_PERIOD = 5``, a package constant derived from the stage
count. A period of 0 stops swaps. A write of 1 to 4 gets an ERROR response
and changes nothing, so a deferred write always finds a free edge within
three edges.

The strobe counter restarts with every commit of the configuration group:
the first strobe under period ``P`` is sampled by the tiles ``P`` edges
after the commit's shadow write, and every ``P`` edges after that. A strobe
already raised when the commit lands (a commit on edge ``E - 1``) is still
sampled on ``E``, even when the new period is 0.

Tile reset
~~~~~~~~~~

While the tile's ``core_rst_n`` is low, every bank loads on every edge, and
the valid and swap delay lines are cleared. The shadow copies hold the reset
set during core reset, so the banks hold it when the tile leaves reset,
however reset and swap line up.

Reset set
~~~~~~~~~

============== =================================================================
group          value
============== =================================================================
FFE taps       tap ``(FFE_TAPS - 1) / 2`` (integer division) = 64, others 0
inverse        identity: ``m[t][t] = 1024``, others 0
thresholds     -64, 0, 64 for every tributary
============== =================================================================

Register file and commits
-------------------------

The AHB-Lite slave runs on ``hclk``. Coefficient writes go to the staging
set, which has no reset. A write to COMMIT selects any of four groups: FFE
taps, inverse, thresholds and configuration (swap period, engine enable,
target levels, energy floor, initial factor). The commit moves the selected
groups from the fabric domain into the core domain through a four-phase
request and acknowledge handshake. Groups that are not selected keep their
core values, so a change of one threshold leaves the tracked inverse alone.

Handshake
~~~~~~~~~

#. COMMIT sets ``commit_req`` (fabric register) and stores the select bits.
   The commit is now pending (``STATUS.COMMIT_PENDING``).
#. The core sees the request through a two-flop synchronizer. On the first
   edge at which the request is seen, ``commit_ack`` is low, the core is out
   of reset and no swap window defers shadow writes, the core copies the
   selected groups from the staging registers into the shadow and the core
   configuration, and sets ``commit_ack``. The core takes the commit on the
   third core edge after the ``hclk`` edge that ends COMMIT's data phase, or
   on the fourth when the synchronizer resolves late, unless a swap window
   defers it.
#. The fabric sees the acknowledge through a synchronizer and clears the
   request. The staging set may change from this point.
#. The core sees the request low and clears the acknowledge. The fabric sees
   the acknowledge low, and the commit is no longer pending.

The staging set must not change while the core may sample it, so staging
writes wait (HREADYOUT low) from COMMIT until the acknowledge is seen in the
fabric domain. A second COMMIT waits until the previous commit is no longer
pending. Status comes back the same way: a read of a core register starts a
snapshot handshake, the core captures the addressed word into its snapshot
register and acknowledges, and the read completes with that word.

Core configuration
~~~~~~~~~~~~~~~~~~

The configuration group (``SWAP_PERIOD``, ``CTRL.ENGINE_EN``, ``TARGET``,
``RLS_FLOOR``, ``RLS_INIT``) has fabric registers reset by ``hresetn`` and
core copies reset by core reset, both to the values in :doc:`interface`. The
core copies change only by a commit that selects the group. COMMIT freezes
a copy of the configuration for the commit in flight, so writes to the
configuration registers never wait. A SWAP_PERIOD write takes one wait
state, because the refusal of 1 to 4 depends on the write data.

RLS engine
----------

The engine tracks the polarization inverse from the decisions of one tile,
``RLS_TILE = 13``, the tile beside the control block. It keeps three weight
rows ``w[t]`` (one per tributary, three weights each, 16 bits, Q2.14) and
the lower-triangular inverse Cholesky factor ``S`` (six entries, 16 bits,
Q4.12). The regressor is the tile's FFE output ``y``. The desired response
of tributary ``t`` is the PAM4 target level of its decision. We use the
inverse QR-RLS recursion with forgetting factor ``lambda = 1 - 2**-6``,
computed with CORDIC Givens rotations.

Slots and captures
~~~~~~~~~~~~~~~~~~

Call ``K0`` the first edge at which the core acts out of reset. A six-bit
slot timer is 0 in reset and counts every edge from ``K0`` on. On each edge
at which it wraps from 63 to 0 (``K0 + 63``, ``K0 + 127`` and so on) it sets
the slot request. The request stands until served. A capture takes place on
the first later edge at which:

* a slot request stands,
* the engine is enabled and idle,
* no hold after an inverse commit applies (below), and
* the word in the ``ffe_b`` stage is valid.

At the capture edge ``C0`` the engine stores the three ``ffe_y`` values of
tile 13 and clears the request. That is the word captured at the ``adc``
stage on edge ``C0 - 3``. On edge ``C0 + 2`` it stores the same word's
decisions from that tile. While the engine is disabled, slot requests are
dropped. A commit that enables the engine on a wrap edge sets no slot
request on that edge. The top keeps the valid bit of every stage in its own
valid delay line, so it knows whether the word in ``ffe_b`` is valid.

Update
~~~~~~

Let ``y[c]`` be the captured regressor and ``L[t]`` the level index of the
captured decision of tributary ``t``. Every step is exact in the integer
form given here.

``E = y[0]**2 + y[1]**2 + y[2]**2``. If ``E < RLS_FLOOR`` the whole update
is skipped: nothing changes and ``SKIP_COUNT`` counts it. So the factor does
not grow while the light is lost.

#. Inputs::

       x[c] = y[c] * 64                      (Q1.15)
       d[t] = TARGET[L[t]] * 128             (Q1.15)

#. Forgetting, with ``LAMBDA_INV = 33027 = round(2**15 / sqrt(1 - 2**-6))``::

       Sf[i][j] = sat16(rne(S[i][j] * LAMBDA_INV, 15))      for j <= i

#. A priori product and error::

       a[j] = sat16(rne(sum over i >= j of Sf[i][j] * x[i], 15))    (Q4.12)
       e[t] = sat16(d[t] - rne(sum over c of w[t][c] * x[c], 14))   (Q1.15)

#. Rotations. The running scalar ``g0`` starts at 4096 (1.0) and the gain
   column ``k[0..2]`` at 0. Cells run for ``j = 2``, then 1, then 0. Each
   cell first compensates the CORDIC gain of its own 14 micro-rotations on
   every value it will rotate, with ``KINV = 39797 = round(2**16 /
   1.6467602540)``, where 1.6467602540 is the gain of 14 micro-rotations::

       u = sat16(rne(u * KINV, 16))   for u in g0, a[j], k[i], Sf[i][j], i >= j

   and then runs 14 micro-rotations, ``n = 0`` to 13. In each, the sign is
   taken from the vectoring pair before the step, ``sigma = +1`` if
   ``a[j] >= 0`` and -1 otherwise, and all updates use the values from
   before the step::

       g0      = sat16(g0 + sigma * (a[j] >>> n))
       a[j]    = sat16(a[j] - sigma * (g0_old >>> n))
       k[i]    = sat16(k[i] + sigma * (Sf[i][j] >>> n))        for i >= j
       Sf[i][j] = sat16(Sf[i][j] - sigma * (k_old[i] >>> n))   for i >= j

   After the three cells ``Sf`` is the new factor, ``g0`` is
   ``sqrt(1 + |a|**2)`` and ``k`` is the unnormalized gain. The residual of
   ``a[j]`` is dropped. Because every value saturates at 16 bits, the factor
   never wraps. Its limit is the 16-bit range, just under 8.0.

#. Weight update::

       r     = min(floor(2**28 / g0), 65535)    if g0 > 0, else 65535   (Q0.16)
       q[t]  = sat16(rne(e[t] * r, 16))                                 (Q1.15)
       wn[t][c] = sat16(w[t][c] + rne(q[t] * k[c], 13))                 (Q2.14)

#. Write. The engine asks for a shadow write of the inverse
   ``m[t][c] = sat12(rne(wn[t][c], 4))``. When the write lands, ``w``
   becomes ``wn``, ``S`` becomes the rotated ``Sf`` and ``UPDATE_COUNT``
   increments. If the write is discarded, neither changes.

Clipped inverse (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inverse clips when ``sat12`` changes at least one of the nine
``m[t][c]`` of a write, that is when ``rne(wn[t][c], 4)`` lies outside
-2048 to 2047. With ``wn`` a saturated 16-bit value this happens only at
the top of the range: ``rne(wn, 4) = 2048`` for ``wn`` from 32,760 to
32,767, and ``m`` is then 2047. The bottom of the range, ``wn = -32768``,
gives ``m = -2048`` without ``sat12`` changing it, so it does not count as
clipping.

Release 1.1 adds a sticky flag, ``CLIPPED`` (``ENGINE_STATUS[4]``), in the
core domain:

* It is set on the edge on which an engine write lands, if that write's
  inverse clips. A write that is discarded (by a commit on the same edge,
  or by an inverse commit that cancels its update) and a skipped update
  never set it. A write deferred by a swap window sets it on the edge on
  which it lands.
* Once set it stays set through later landed writes that do not clip.
* It is cleared on the edge on which a commit that selects the inverse
  lands, and by core reset: it is 0 while the synchronized core reset is
  asserted and on the first edge at which the core acts out of reset.
* Only an inverse commit and core reset clear it. A landed engine write
  and a commit can't meet on one edge, because any commit discards the
  write on its edge (above). If that commit selects the inverse the flag is
  cleared. If it does not, the flag keeps its value.
* A snapshot of ``ENGINE_STATUS`` captures the flag as it was before its
  edge, like every core register: a snapshot on the edge on which the flag
  changes reads the old value, and one on any later edge the new value.

The flag is kept by a fabric reset alone. It is one scan flop of the core
domain, cleared synchronously like the rest of the core. Firmware that
wants to see whether a fix helped must commit the inverse to clear the
flag, which restarts the tracking from that inverse and ``RLS_INIT`` and
holds captures until the next swap (see "Commits and the engine").

Release 1.0 has no flag: ``ENGINE_STATUS[4]`` reads 0. ``ID`` reads
``0x42540001`` in release 1.0 and ``0x42540002`` in release 1.1.

Cycle schedule
~~~~~~~~~~~~~~

The engine has three multiplier lanes, one vectoring pair and three row
units. Each lane registers its product in carry-save form and the next
cycle adds and rounds it. The table gives the edge on which each result is
registered.

============================ ===================================================
edge after capture ``C0``    work
============================ ===================================================
``C0``                       store ``x``; ``Sf[2][2]``, kept ready in the
                             background, and ``g0`` loaded
``C0 + 1``                   energy test; a skip is decided and counted
``C0 + 2``                   store ``d``; ``a[2]``
``C0 + 3``                   cell ``j = 2`` compensation
``C0 + 4`` to ``C0 + 17``    cell ``j = 2`` micro-rotations
``C0 + 4`` to ``C0 + 8``     the other forgetting products, on lane 0
``C0 + 11`` to ``C0 + 21``   ``e[0]``, ``e[1]``, ``e[2]``, on lane 0
``C0 + 16``, ``C0 + 30``     ``a[1]``, ``a[0]``, each before its cell
``C0 + 18`` to ``C0 + 32``   cell ``j = 1``
``C0 + 33`` to ``C0 + 47``   cell ``j = 0``
``C0 + 48`` to ``C0 + 51``   reciprocal, four quotient bits a cycle
``C0 + 53``                  ``q``, on all three lanes
``C0 + 55`` to ``C0 + 57``   ``wn``, one column a cycle; write request high
                             from ``C0 + 57``
``C0 + 58`` to ``C0 + 61``   write lands, deferred by at most three edges
============================ ===================================================

Only these events can be seen outside the engine, and they bind: the
capture of ``x`` on ``C0``, the skip on ``C0 + 1``, the capture of ``d``
on ``C0 + 2``, and the write landing between ``C0 + 58`` and ``C0 + 61``.
The rest may move, because ``w``, ``S`` and ``x`` can't change during an
update. Every update ends, with its write landed or discarded, within 64
cycles of its capture. The ``busy`` status bit is high from the capture
edge to the edge on which the update ends. ``rne`` applies to each product
alone, before a sum is added (``wn = w + rne(q * k, 13)``, not
``rne(w * 2**13 + q * k, 13)``). The reciprocal's clamp is a guard: after
the three cells ``g0`` stays above 4,096.

Commits and the engine
~~~~~~~~~~~~~~~~~~~~~~

* A commit that selects the inverse cancels any update in progress, loads
  ``w[t][c] = m[t][c] * 16`` from the committed inverse, and sets the factor
  to ``RLS_INIT`` times the identity. The engine then takes no capture until
  the committed inverse is in use: after the commit's shadow write, let
  ``E`` be the first swap edge strictly after the write. Captures are held until edge ``E + 3``,
  when the first word computed with the new set is in ``ffe_b``; that edge
  may capture. With swaps stopped the hold stays. ENGINE_STATUS[1] is set
  on the commit's edge and cleared on edge ``E + 3``.
* A commit that does not select the inverse leaves the engine alone, but if
  its shadow write lands on the same edge as an engine write, the engine's
  write and its update are discarded.
* A commit that selects both the inverse and the configuration sets the
  factor from the ``RLS_INIT`` of that same commit.
* Any commit, whatever its groups, counts as landing on its edge, so it
  discards an engine write on that edge.
* An inverse commit on the edge of a skip (``C0 + 1``) wins, and the skip
  is not counted. A disabled engine finishes the update in progress.
  ``RLS_FLOOR`` is sampled on ``C0 + 1`` and ``TARGET`` on ``C0 + 2``.
* After a write lands or is discarded, or after a skip, the engine may
  capture again from the next edge. A skip is decided and counted on
  ``C0 + 1``. A new slot request on the edge of a capture stands after it. An inverse commit on a
  capture edge cancels that capture, and the slot request stands.
* Core reset sets ``w`` to the identity (16384 on the diagonal), ``S`` to the
  reset value of ``RLS_INIT`` times the identity and clears both counts.

Clocks
------

============ ================ ===================================================
clock        frequency        use
============ ================ ===================================================
``core_clk`` 1.125 GHz        data path, shadow, swap, RLS engine
``hclk``     500 MHz at most  AHB-Lite register file, asynchronous to core_clk
============ ================ ===================================================

The core clock is constrained at 0.888 ns. That is 0.9 ps tighter than
1.125 GHz, has an exact half period at a 1 ps timescale, and gives at least
108 Gb/s of measured throughput without rounding. In scan shift both clocks
run at 100 MHz.

Crossings between the two domains use ``sync_cell`` (two flops) for the
request, acknowledge and reset flags, and the data they qualify (staging
set, configuration, commit select, snapshot address and snapshot word) is
held stable by the handshake while it is sampled.

Resets
------

``core_rst_n`` is asserted asynchronously and released through
``reset_sync``, whose output is a synchronous clear everywhere else, because
ASAP7's scan flops have no reset pin. The tile reset is a top register that
follows the synchronized reset one edge later. ``hresetn`` is released by
the bus on an ``hclk`` edge and is used directly as the fabric domain's
synchronous reset, so the first transfer after the release is taken.

If ``core_rst_n`` rises between edges ``n - 1`` and ``n``, the core logic
acts out of reset from edge ``n + 2`` and the tiles from edge ``n + 3``. A
word on the input pins is first captured on edge ``n + 2``.

============== ============================ ===================================
reset          minimum length               covers
============== ============================ ===================================
``core_rst_n`` 8 ``core_clk`` cycles and    synchronizer (2), shadow reset
               3 ``hclk`` cycles            write (1), tile reset copy (1),
                                            bank load (1), margin for the
                                            fabric's view of the core reset
                                            (3 ``hclk`` cycles)
``hresetn``    6 ``hclk`` cycles            the request withdrawal and the round
                                            trip of an acknowledge that the core
                                            raised just before it saw the
                                            withdrawal, so no stale acknowledge
                                            is seen after the release
============== ============================ ===================================

A core reset alone clears the data path, history, valid and swap lines, the
shadow (to the reset set), the core configuration, the engine and the
acknowledges. The fabric keeps its registers. A commit that the fabric
still shows as pending (its acknowledge not yet seen) is taken again once
the core leaves reset. A commit taken again lands on the first edge at which
the core acts out of reset. A commit that had completed is lost with the
rest of the shadow. A commit whose acknowledge the fabric has seen is lost,
like one that completed. The fabric sees the core reset through a
synchronizer, two to three ``hclk`` cycles late at each end, and answers by
that view: for the fabric, a core reset ends when STATUS.CORE_IN_RESET reads
0, at most four ``hclk`` cycles after ``core_rst_n`` rises, and an access
from that cycle on is taken. During core reset the fabric answers with ERROR any access that would have to wait for the core:
a snapshot read, a staging write or COMMIT while a commit is pending, and
any such access already waiting when the core reset is seen. The pending
commit still stands.

A fabric reset alone clears the fabric registers (not the staging set) and
withdraws a request that the core has not taken. A request that the core
takes before it sees the withdrawal completes, so a commit is applied whole
or not at all. The data path keeps running. A fabric reset leaves the
fabric's view of the core reset, and STATUS.CORE_IN_RESET, as it was.

Test
----

Every flop is a scan flop except the two stages of each ``sync_cell`` and
``reset_sync``. Each chain holds one clock domain and at most about 1,000
flops. The tile has two chains, joined at the top to top-level scan ports.
In shift mode both clocks run at 100 MHz and ``scan_en`` and
``test_mode`` are held by case analysis. Clock gates take ``scan_en`` on
their test pin. ``test_mode`` bypasses the reset synchronizer so that the
reset is controllable from its pin.

Size
----

The planned sizes were corrected after the first synthesis, which gave
7,892 tile cells at ``FFE_TAPS`` = 11, the largest accepted setting:

================================= ============== ============================
item                              planned        basis
================================= ============== ============================
``eq_tile``                       about 8,000    first synthesis at 11 taps
``blackthorn``, its own logic     about 24,000   first synthesis of the top,
                                                 mostly the RLS engine
whole block                       about 150,000  16 tiles and the top
================================= ============== ============================

The figures count synthesized cells, measured by level. Placement adds well
taps, clock buffers and repair buffers on top of them. The design is not
padded or cut to meet a size, and :doc:`implementation` gives the measured
counts.

Floorplan
---------

The top is a 2:1 rectangle with its long side east-west, a grid of 6 x 3
tile sites with channels of at most 12 um. A 50 x 50 um keep-out in the
northwest corner isolates the ADC sampling-clock PLL and holds no cells and
no wires of the block. The control block sits on the south row. Tiles follow
a snake order, so neighbouring symbols sit in neighbouring sites and each
sample's consumers stay within about 400 um.

::

              west (adc_*, core_clk)                          east (fec_*)
     row 2  [ keep-out     ][ t0  ][ t1  ][ t2  ][ t3  ][ t4  ]
     row 1  [ t10          ][ t9  ][ t8  ][ t7  ][ t6  ][ t5  ]
     row 0  [ t11          ][ t12 ][ t13 ][ ctrl][ t14 ][ t15 ]
              south (ahb_*, hclk, resets, scan_*, test_mode)

All tiles are placed R0 with sample pins on their west edge, decisions on
the east, coefficients on north and south, and scan, reset and clock on the
south. The ``adc`` copies and the shadow copies sit in the channels beside
their tile's pins. Input pins are ordered by sample index from north to
south below the keep-out. The floorplan script places a well tap at both
ends of every row segment in the channels, where rows are shorter than the
stock tap rule handles.

The tile is sized at 58% utilization with an aspect of 1:1 to 1:1.5 and
routes on M1 to M5, with rails on M1 and M2 and straps up to M5, where its
supply pins are. The top routes signals on M1 to M7 and carries power on M8
and M9, reaching the tiles' M5 straps through M6 and M7. The 3% static IR
budget is shared: 0.5% in the tile and 2.5% in the top.

The outlines are sized from the first synthesis and recorded in
:doc:`implementation`.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers, so
the clock insertion delay of the top's tree is not spent from the budget.
Skew between port registers is held by the clock checks (5% of the period or
30 ps).

============================ ======================================================
path                         budget at the slow corner
============================ ======================================================
``adc_*`` to ``adc`` copies  888 - 320 (input delay) - 27 (uncertainty) = 541 ps,
                             for up to 450 um of wire and the setup time
``slice`` to ``fec_*``       888 - 400 (output delay) - 27 = 461 ps, for the
                             tile's clock-to-output and up to 420 um of wire
``ahb_*``                    2000 - 1000 - 27 ps each way
tile stages                  888 - 27 ps less clock-to-output, setup and 5% derate
============================ ======================================================

The tile's own port budgets follow from the top floorplan in
:doc:`implementation`. Inputs from the shadow, swap, valid and reset copies
carry almost no logic, so the tile's input budgets keep a hold margin, and
flat timing checks these paths at the slow and fast corners.
