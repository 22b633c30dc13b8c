t03: the 11-tap tile to GDS
===========================

The tile went from synthesis at 11 taps to GDS and its views in about 30 s
of flow time, with repair at SS and FF and a 5 ps hold margin.

============= ============= =========== ======= ====== ===========
stage         setup WNS SS  hold WNS    cells   SLVT   utilization
============= ============= =========== ======= ====== ===========
placed        +20.6 ps      -24.3 ps    8,677   17.6%  55.4%
clock tree    +5.7 ps       -52.2 ps    8,715   17.6%  55.8%
repair        +25.4 ps      +5.0 ps     10,035  9.5%   60.4%
global route  +8.4 ps       +6.1 ps     10,050  8.6%   60.8%
final, SS     +18.4 ps      +29.1 ps    10,050  8.6%   60.8%
final, FF     +85.4 ps      +3.9 ps
============= ============= =========== ======= ====== ===========

About 1,400 hold buffers on the input ports took utilization 2.8 points
over the floorplan's 58%. They come from the -20 ps minimum input budget,
which keeps a 15 ps margin for the paths from the top's copies (R9).

The clock tree has 150.8 ps of insertion at SS and 10.9 ps of skew; the
660 port registers are within 6.3 ps of the mean arrival, and the clock
slew at TT is 27 ps. The tree builder was bounded with a skew limit,
because without it the builder spends skew on data paths.

Sign-off, timing, layout, decks and logic (7 minutes)::

    PASS  slack        setup/func/SS 0.027146 ns
    PASS  clocks       port_skew/func/SS/core_clk 0.0053947 ns (at most 0.0444)
    PASS  ir           drop/VDD 0.11757 % (at most 0.5)
    PASS  routing      0 violations
    PASS  drc, lvs

The whole run ended SIGNOFF OPEN on three items, listed in signoff/pending:
mutants (16 of 30 caught in the workload-only bench of that moment),
gatesim (an RTL assertion fired before reset from a random start, since
fixed in the bench's reset) and record (no row in runs/signoff.csv yet).
