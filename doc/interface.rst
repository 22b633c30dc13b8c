Blackthorn-SVR interface
========================

This page gives what is seen at the ports and registers of ``blackthorn``
and of its tile, ``eq_tile``. Numbers, formats and the algorithm are in
:doc:`specification`.

Top ports
---------

=================== ===== ======= ===== =============================================
port                dir   width   edge  function
=================== ===== ======= ===== =============================================
``core_clk``        in    1       west  core clock, 1.125 GHz
``core_rst_n``      in    1       south core reset, asserted low, asynchronous
``adc_data``        in    576     west  samples, see packing below
``adc_valid``       in    1       west  ``adc_data`` holds a valid word
``fec_data``        out   96      east  decisions, see packing below
``fec_valid``       out   1       east  ``fec_data`` holds a new word of decisions
``hclk``            in    1       south fabric clock, 500 MHz at most
``hresetn``         in    1       south fabric reset, asserted low, synchronous to hclk
``ahb_hsel``        in    1       south slave select
``ahb_haddr``       in    12      south byte address
``ahb_htrans``      in    2       south transfer type
``ahb_hwrite``      in    1       south write
``ahb_hsize``       in    3       south transfer size
``ahb_hwdata``      in    32      south write data
``ahb_hready``      in    1       south bus ready
``ahb_hrdata``      out   32      south read data
``ahb_hreadyout``   out   1       south slave ready
``ahb_hresp``       out   1       south 1 for ERROR
``scan_en``         in    1       south scan shift enable
``test_mode``       in    1       south scan test mode
``scan_in``         in    48      south scan chain inputs
``scan_out``        out   48      south scan chain outputs
=================== ===== ======= ===== =============================================

Packing: ``adc_data[192*c + 6*j +: 6]`` is sample ``j`` (0 is the earliest)
of component ``c`` (S1 = 0, S2 = 1, S3 = 2). ``fec_data[32*t + 2*k +: 2]``
is the Gray-coded decision of symbol ``k`` of tributary ``t``.

Scan chains 0 to 31 are the tiles' chains (tile ``k`` has chains ``2k`` and
``2k + 1``), chains 32 to 46 hold the top's core-domain flops and chain 47
its fabric-domain flops. In functional mode ``scan_out`` is 0 for the top's
own chains, which are stitched in the layout.

Data ports
~~~~~~~~~~

``adc_data`` is sampled on every ``core_clk`` edge and taken when
``adc_valid`` is high. There is no back-pressure. For a word captured on
edge ``n``, ``fec_valid`` is high in the cycle after edge ``n + 4``, and
``fec_data``
keeps the last valid decisions while ``fec_valid`` is low. While core reset
is asserted, and until the first valid word has passed through after it,
``fec_valid`` is 0 and ``fec_data`` is undefined.

AHB-Lite
~~~~~~~~

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high in the address phase. IDLE and BUSY transfers get
a zero-wait OKAY. Sizes of byte, halfword and word are allowed, and a
larger size gets an ERROR. A byte or halfword write changes only its own
byte lanes of the addressed register, and the rules below apply to the
register's value after the merge. Reads of unmapped addresses return 0 and
writes to them are ignored, both with OKAY. Fabric registers read without
wait states. Only snapshot reads, SWAP_PERIOD writes (one wait state) and
accesses that wait for a pending commit insert wait states. Every other
access completes without one. An ERROR takes two cycles, as AHB-Lite
requires. The register file is little-endian: the byte at address ``a`` is
``ahb_hwdata[8*(a mod 4) +: 8]``.

While ``hresetn`` is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY
and no transfer is taken. The first transfer after ``hresetn`` rises is
taken.

Tile ports
----------

``T`` is ``FFE_TAPS``.

=================== ===== ========== ===== ==========================================
port                dir   width      edge  function
=================== ===== ========== ===== ==========================================
``core_clk``        in    1          south core clock
``core_rst_n``      in    1          south synchronous reset, asserted low
``smp_data``        in    18 T       west  window samples
``smp_valid``       in    1          west  ``smp_data`` holds a valid word
``swap``            in    1          west  swap strobe
``coef_ffe``        in    24 T       north FFE taps of the active set
``coef_mix``        in    108        south inverse
``coef_slice``      in    72         south thresholds
``dec_data``        out   6          east  decisions, ``dec_data[2t +: 2]`` for tributary ``t``
``ffe_y``           out   30         east  the ``ffe_b`` register, ``ffe_y[10c +: 10]`` is ``y[c]``
``scan_en``         in    1          south scan shift enable
``test_mode``       in    1          south scan test mode
``scan_in``         in    2          south scan chain inputs
``scan_out``        out   2          south scan chain outputs
=================== ===== ========== ===== ==========================================

Packing: ``smp_data[6*(T*c + i) +: 6]`` is the sample for tap ``i`` of
component ``c``. ``coef_ffe[8*(T*c + i) +: 8]`` is tap ``i`` of component
``c``. ``coef_mix[12*(3*t + c) +: 12]`` is ``m[t][c]``.
``coef_slice[8*(3*t + l) +: 8]`` is threshold ``l`` of tributary ``t``.

The tile samples ``smp_data``, ``smp_valid`` and ``swap`` on each edge, as
the ``ffe_a`` stage. The coefficient inputs are loaded into the banks on the
edges given in :doc:`specification` and must be stable across them.

Registers
---------

Addresses are byte offsets. Every register is 32 bits. "Fabric" registers
live on ``hclk``. "Core" registers are read through the snapshot handshake.

=========== ============== ====== ========= ==================================================
offset      name           access domain    fields
=========== ============== ====== ========= ==================================================
0x000       ID             RO     fabric    0x42540002 (release 1.1; 0x42540001 in 1.0)
0x004       CTRL           RW     fabric    [0] ENGINE_EN (configuration group), reset 0
0x008       STATUS         RO     fabric    [0] COMMIT_PENDING, [1] CORE_IN_RESET
0x00C       COMMIT         WO     fabric    [0] taps, [1] inverse, [2] thresholds,
                                            [3] configuration; reads 0
0x010       SWAP_PERIOD    RW     fabric    [15:0] period, reset 0; 1 to 4 are refused
0x014       RLS_INIT       RW     fabric    [15:0] initial factor diagonal (signed Q4.12),
                                            reset 0x1000
0x018       RLS_FLOOR      RW     fabric    [20:0] energy floor, reset 1024
0x01C       TARGET         RW     fabric    [8l+7:8l] target of level ``l`` (signed),
                                            reset 0x6020E0A0 (-96, -32, 32, 96)
0x040       UPDATE_COUNT   RO     core      [15:0] updates landed since core reset
0x044       SKIP_COUNT     RO     core      [15:0] updates skipped by the energy floor
0x048       ENGINE_STATUS  RO     core      [0] busy, [1] hold after commit,
                                            [2] slot request, [3] ENGINE_EN as committed,
                                            [4] CLIPPED (release 1.1; reads 0 in 1.0),
                                            reset 0
0x04C       CORE_PERIOD    RO     core      [15:0] swap period as committed
0x050-0x070 WEIGHT         RO     core      ``w[t][c]`` at 0x050 + 4 (3t + c), sign-extended
0x080-0x0A0 SHADOW_INV     RO     core      shadow ``m[t][c]`` at 0x080 + 4 (3t + c),
                                            sign-extended
0x0B0-0x0C4 FACTOR         RO     core      ``S[i][j]`` at 0x0B0 + 4 n, n = 0 to 5 for
                                            (0,0), (1,0), (1,1), (2,0), (2,1), (2,2),
                                            sign-extended
0x100-0x128 STAGE_FFE      RW     fabric    tap ``i`` of component ``c`` at byte
                                            0x100 + 16 c + i (bytes of 32-bit words)
0x140-0x160 STAGE_INV      RW     fabric    ``m[t][c]`` at 0x140 + 4 (3t + c), [11:0]
0x180-0x188 STAGE_THR      RW     fabric    thresholds of tributary ``t`` at 0x180 + 4 t,
                                            [8l+7:8l] for ``l`` = 0 to 2
=========== ============== ====== ========= ==================================================

Bits that a register does not define read 0 and ignore writes. Writes to
read-only registers are ignored with OKAY. Staging words that hold no
existing tap read 0. The staging
registers (0x100 to 0x188) have no reset. Taps beyond ``FFE_TAPS`` read 0.
The configuration group is CTRL, SWAP_PERIOD, RLS_INIT, RLS_FLOOR and
TARGET. Its fabric registers are written directly. The core takes them only
with a commit that selects the group. CORE_PERIOD and ENGINE_STATUS show
what the core holds.

Requests that meet
------------------

============================================ =======================================================
case                                         outcome
============================================ =======================================================
staging write while a commit is pending      waits until the acknowledge is seen, then completes
                                             OKAY (after the core has sampled the staging set)
COMMIT while a commit is pending             waits until the previous commit is no longer pending,
                                             then starts a new commit
COMMIT with no group selected                OKAY, no handshake starts; like any COMMIT it waits
                                             while a commit is pending
SWAP_PERIOD write of 1 to 4                  ERROR, register unchanged
commit meets an engine write on one edge     the commit lands; the engine's write and its whole
                                             update are discarded
commit selecting the inverse, update running the update is cancelled; the engine loads the
                                             committed inverse and waits for its first use
any shadow write during a swap window        deferred to the first edge after the window (at most
                                             three edges); a deferred commit and engine write that
                                             meet resolve as above
snapshot read                                waits for the snapshot acknowledge, then OKAY with the
                                             word as the core held it at the snapshot edge, which
                                             lies within the read's data phase
access needing the core during core reset    ERROR, no change to staging; includes an access that
                                             was already waiting when the reset was seen; the
                                             pending commit stands
staging write or COMMIT during core reset    OKAY without wait; the core takes the commit after
with no commit pending                       it leaves reset
fabric reset with a commit pending           the request is withdrawn unless the core has taken
                                             it; either the whole commit lands or none of it
access in the first cycle after a reset      taken normally
engine write that clips lands                CLIPPED is set on the landing edge; snapshots on
                                             later edges read 1 until an inverse commit or a
                                             core reset clears it
clipping write and a commit on one edge      the write is discarded and doesn't set CLIPPED; an
                                             inverse commit clears it, any other commit leaves
                                             it as it was
inverse commit lands while CLIPPED is set    CLIPPED is cleared on the landing edge; snapshots on
                                             later edges read 0 until a later write clips
snapshot of ENGINE_STATUS as CLIPPED changes the snapshot holds the flag as it was before that
                                             edge; a later snapshot holds the new value
core reset while CLIPPED is set              CLIPPED is 0 while the core is in reset; the first
                                             snapshot after the reset reads 0
discarded engine write or skipped update     doesn't set CLIPPED
============================================ =======================================================

The waits are bounded. Counted through the handshakes with ``core_clk`` at
1.125 GHz and ``hclk`` at 500 MHz, with no core reset and every
synchronizer resolving at once:

+-------------------------------------------------+----------------------------+
| access                                          | wait states at most        |
+=================================================+============================+
| snapshot read whose address phase ends at most  | 7                          |
| one ``hclk`` cycle after another snapshot read  |                            |
| completes                                       |                            |
+-------------------------------------------------+----------------------------+
| any other snapshot read                         | 5                          |
+-------------------------------------------------+----------------------------+
| staging write behind COMMIT                     | 5, a swap window included  |
+-------------------------------------------------+----------------------------+
| COMMIT behind a pending commit                  | 9, a swap window included  |
+-------------------------------------------------+----------------------------+

STATUS.COMMIT_PENDING reads 0 from the ninth ``hclk`` cycle after COMMIT
completes, a swap window included: a STATUS read whose data phase is that
cycle or a later one reads 0. A synchronizer that resolves one cycle late
adds at most one ``hclk`` cycle to its crossing. The 20 GBd grade has the
same figures.

CLIPPED (release 1.1) is a sticky flag. It is set when ``sat12`` changes at
least one ``m[t][c]`` of a landed engine write, and stays set until a
commit that selects the inverse lands or the core is reset. It shows that
the channel needs more positive gain than the tiles can apply. A
coefficient of -2048 is never flagged, because ``sat12`` can't change it,
so firmware that must see the negative end still reads SHADOW_INV for
0xFFFFF800 (see :doc:`specification`, "Clipped inverse").

The order of a commit against a swap strobe is fixed by the swap window: a
commit that lands on edge ``E - 1`` or earlier is used from the swap at
``E``; one deferred by the window is used from the next swap.

Software sequence
-----------------

#. Write the staging set and the configuration registers.
#. Write COMMIT with the groups to move (0xF at bring-up) and poll
   STATUS.COMMIT_PENDING until it reads 0.
#. With a nonzero SWAP_PERIOD committed, the new set reaches the tiles at
   the next swap.
#. To bring up the engine on a far channel, commit a first estimate of the
   inverse with CTRL.ENGINE_EN set and RLS_INIT chosen for the signal level.
#. In release 1.1, poll ENGINE_STATUS.CLIPPED. Once it is set, the inverse
   has hit the coefficient range. Clearing it takes an inverse commit, which
   restarts the tracking from the committed inverse and holds captures
   until the next swap, so SWAP_PERIOD must be nonzero for the engine to run
   again.
