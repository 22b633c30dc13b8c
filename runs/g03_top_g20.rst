g03: the 20 GBd top and the sign-off of both 20 GBd levels
===========================================================

``make top-all GRADE=g20`` at commit 1d5ec31, on the tile of run g02 (a2),
took 23 minutes at 4 threads (8 for detailed routing). The top was judged
at its repair stage before routing, as the plan asks (review V1):

================== ========= ========= ========= ========= =========
stage (ps, SS)     3_2       3_3       4_2       5_1       6_final
================== ========= ========= ========= ========= =========
worst setup        -51.6     -74.0     +1.2      +18.9     +8.5
``adc_`` inputs    -51.6     -74.0     (worst)   +18.9     +8.5
``fec_`` outputs   -36.2     -67.5               +42.8     +30.5
hold at FF                             +9.8      +10.0     +10.0
================== ========= ========= ========= ========= =========

At 4_2 the threshold swap moved 3,345 of the top's cells to SLVT before
repair, and the repair behind the tree closed the port paths with the
tree built; at global route the swap moved 452 more, and power recovery
then moved 8,246 cells with more than 50 ps in hand back to LVT. The
fallback for ``adc_valid`` was not needed: its tree was rebuilt at 800 ps,
and the ``adc`` stage's worst path is now a sample bit, ``adc_data`` into
tile 4's ``adc_head_n`` copy, not the enable. Global routing left 11 gcell edges
over their adjusted capacity by one track each, all with free tracks (release
1.3: 5), and detailed routing ended without a violation.

The top's abstract equals ``views/blackthorn.lef`` byte for byte, and its
timing models were committed to ``views/g20`` (ff39fd0). The floorplan
check passes with the reach held: engine 28.2 um, register file 24.7,
core control 17.8, swap 20.4 (tile 14's copy), from the nearest of 35
clusters; in the tile 17.6, 3.9 and 22.5 um from the nearest of 7.

Sign-off of each level, run by hand at commit ff39fd0 with its own
``--out``::

    SIGNOFF FAIL eq_tile_g20 (not signed off): 28 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS eq_tile_g20: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF FAIL blackthorn_g20 (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, record

The first tile run failed ``record`` alone, since ``runs/signoff.csv`` had
no row of the new level. The second, with ``--record``, passed and wrote
the rows. The top ran with ``--record`` beside it and read the first tile
run, so its ``levels`` check failed on that run's verdict; every other
check of the top passed, the bench at 800 ps with its crossing tests and
the four planted faults included. The tile took 36 and 42 minutes (1.9 GB),
the top 54 minutes (9.0 GB). While they ran, the g20 tile's stages were rebuilt in place once, after
its settings changed in commit d24c043 (the floorplan check's target). The
rebuilt 6_final.def and 6_final.v hash as before: the stamps of the GDS
merge and of the final equivalence check, which hold those hashes, kept
their earlier content. The signed-off tile is therefore the one in the
build (SHA-256 63f5dd7f... and f3440a60...).

Own checks on this build (``make scancheck-tile scancheck-top replication
flat balance metrics GRADE=g20``)::

    SCAN PASS: 2 chains of eq_tile shift 529 cycles, lengths 429 to 429; 858 flops match the RTL after 16 captures
    SCAN PASS: 48 chains of blackthorn shift 936 cycles, lengths 429 to 836; 26968 flops match the RTL after 16 captures
    REPLICATION PASS: both builds make the same 3216 copies
    FLAT PASS: setup at SS and hold at SS and FF met across the hierarchy
    BALANCE PASS: spread 31.2 ps over 5 stages
    METRICS PASS: SLVT within 35% at both levels, bench latency within 14 cycles

Flat timing at SS: setup +3.2 ps, ``adc`` +3.2, ``ffe_a`` +34.4, ``ffe_b``
+32.1, ``mix`` +25.7, ``slice`` +32.5, ``fec_`` +26.6; hold +21.2 ps at SS
and +8.3 ps at FF. The replication record ``runs/replication_g20.tsv``
holds the same 3,216 copies as the 18 GBd grade's.

Against the plan's predictions: the tile's stages, the ``fec_`` outputs
and the hold came out at or above their ranges, the ``adc`` stage inside
its range (+3.2 against -15 to +10 ps). The tile used less area than
predicted (10,547 cells, 63.0%, against 10,700 to 11,000 and 63.7 to
64.5%) and less SLVT (19.0% against 20 to 30%), the top slightly more of
its rows (29.5% against 28.5 to 29.0%). Power missed its prediction: the
tile draws 4.798 mW against 4.55 to 4.70 and the top 115.76 mW against
108 to 112. The clock ratio gives 11%; the tile's internal power rose 19%,
its clock tree's 22% and its leakage 2.5 times, from the SLVT cells and
the larger cells that synthesis chose at 800 ps. The top's IR drop, 2.33%,
is inside its predicted 2.25 to 2.35%.
