s02: both levels signed off with the new benches
================================================

Three changes moved the recorded figures: the tile got a bench of its own at
its ports (``tb/eq_tile_tb.sv``), the top's sustained workload now runs with
the RLS engine updating every 64 cycles, and the top's configuration gained
the committed views under ``[[rebuilt]]`` and a longer tool limit (s01). The
layouts are those of s01, which the same clone rebuilt at commit ae9d6af
after an unread setting was dropped from the top's flow: ``6_final.def`` and
``6_final.v`` came out byte for byte as before.

Both whole runs were made with ``--record``, tile first, and
``runs/signoff.csv`` takes their figures::

    SIGNOFF PASS eq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS blackthorn: 30 passed; not applicable: frozen, antenna, faults, record

================================ ============== ==============
figure                           before (p04,   s02
                                 t05)
================================ ============== ==============
tile bench cycles                11,849         19,483
tile throughput (one tile)       108.11 (top)   6.757 Gb/s
tile latency                     5 (top)        4 cycles
tile mutants caught              29 of 30,      30 of 30,
                                 19 of 20       20 of 20
tile power                       3.816 mW       4.172 mW
tile IR drop                     0.12%          0.126%
top bench cycles                 11,849         9,958
top aligned swaps                -              81
top power                        96.3 mW        102.8 mW
top IR drop                      2.03%          2.10%
top setup at SS, hold at FF      +23.8, +9.4 ps +23.8, +9.4 ps
================================ ============== ==============

The tile's figures now come from its own workload run (one tile, 6 bits a
cycle, latency from ``smp_data`` to ``dec_data``), not from tile 13 inside
the top's workload. The top counts each tile with the tile's 4.172 mW. The
top's own logic draws 36.0 mW in the engine-on workload against 35.3 mW
with the engine off. The views check (``rebuilt``) passed on all four
committed views.

Not run here: the faults check (no ``[[fault]]`` was listed yet at either
level) and the own checks, which ran afterwards on the same build.
