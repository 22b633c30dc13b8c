s04: sign-off of release 1.2
============================

Both levels were built in an empty build folder from the sources at
73bcebe with the pinned thread counts (``make tile-all top-all
top-check-views``), the top's timing models were committed (a6ae4a6), and
sign-off ran on the tile and then, with ``--record``, on the top, which
wrote the top's figures to ``runs/signoff.csv``. The own checks ran on the
same build (``make checks``; metrics and replication again once the top's
report existed). Excerpts are in ``signoff/reports/``.

::

    SIGNOFF OPEN eq_tile (not signed off): 28 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF OPEN blackthorn (not signed off): 29 passed; open: levels, goals; not applicable: frozen, antenna, record
            fail power_mw: 98.941 (at most 92.5)

The only open items are the power goals of ``signoff/pending`` and, at the
top, the tile's level, which is open on the same goal. Every other check
passed at both levels, including equivalence, gate-level simulation,
crossings, slack in both modes at every corner, clocks, IR, DRC, LVS,
mutants and the planted faults. Release 1.2 is therefore not signed off.

=================== ==================================================================
file                SHA-256
=================== ==================================================================
eq_tile 6_final.def 79b2d068817f2f80ab99f78b030b813361740ed04ad11bfb44918d6b1597e28d
eq_tile 6_final.v   066dc567e65fca938e1e603c1d145f530b0771af55c4b2622777d17e17d22d42
top 6_final.def     d3738a0802291d21afe05cce9960c2932b15322c8ec09d9793cc57710d11bdae
top 6_final.v       16fb4e31f4258c62421d2c51ad13b3585c987989a894c6d065df07c9be68120f
=================== ==================================================================

The tile's final DEF and netlist equal release 1.1's (rebuilt at ef8b451
in run w01), and the top's abstract equals release 1.0's
``views/blackthorn.lef``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - change
   * - power, workload (mW)
     - 102.762
     - 98.941
     - -3.72%
   * - top's own cells (mW)
     - 36.018
     - 32.197
     - -3.821
   * - internal / switching / leakage (mW)
     - 20.33 / 15.43 / 0.257
     - 17.12 / 14.93 / 0.154
     - 
   * - clock (mW)
     - 4.626
     - 5.197
     - +0.571
   * - sequential (mW)
     - 14.548
     - 11.449
     - -3.099
   * - combinational (mW)
     - 16.844
     - 15.551
     - -1.293
   * - distribution copies (mW)
     - 22.910
     - 19.664
     - -3.246
   * - sample capture (mW)
     - 3.573
     - 3.469
     - -0.104
   * - RLS engine (mW)
     - 3.328
     - 2.665
     - -0.663
   * - register file (mW)
     - 0.491
     - 0.110
     - -0.381
   * - tile (mW)
     - 4.1715
     - 4.1715
     - 0
   * - setup slack at SS (ps)
     - +22.1
     - +25.7
     - 
   * - hold slack at FF (ps)
     - +9.4
     - +9.5
     - 
   * - flat setup SS / hold SS / hold FF
     - +21.9 / +22.4 / +9.2
     - +21.9 / +26.4 / +7.0
     - 
   * - stage balance (ps)
     - 17.1
     - 17.1
     - 
   * - clock skew / port skew (ps)
     - -
     - 28.2 / 17.4
     - 
   * - IR drop (%)
     - 2.10
     - 2.02
     - 
   * - SLVT share, top
     - 30.5%
     - 26.6%
     - 
   * - cells placed, top
     - 43,832
     - 39,796
     - 
   * - cells, all levels
     - -
     - 146,479
     - 
   * - cell area, top (um2)
     - 7,983.9
     - 7,563.7
     - 
   * - wire length, top (um)
     - 1,011,550
     - 1,003,608
     - 
   * - throughput / latency
     - 108.11 Gb/s, 5
     - 108.11 Gb/s, 5
     - 
   * - swaps aligned
     - 81 of 81
     - 81 of 81
     - 
   * - mutants (all / control), coverage
     - 30/30, 19/20, 99.3% / 98.4%
     - same
     - 

Own checks on this build::

    SCAN PASS: 48 chains of blackthorn shift 936 cycles, lengths 429 to 836; 26968 flops match the RTL after 4 captures
    XCHECK PASS, XCHECK-STRICT PASS, and both planted faults fail the check as they must
    FLAT PASS: setup at SS and hold at SS and FF met across the hierarchy
    BALANCE PASS: spread 17.1 ps over 5 stages
    METRICS PASS: SLVT within 35% at both levels, bench latency within 14 cycles

The clock's power rose by 0.57 mW: the 238 clock gates that synthesis
infers count as clock, and the tree differs from 1.1's, whose clock took
0.41 mW less than the base build of the same sources (run w02). The flat
hold at FF is 7.0 ps against 1.1's 9.2 and stays met; sign-off's own hold
at FF is +9.5 ps.

The replication check first failed against the committed record
``runs/replication.tsv``, which was release 1.0's: the same 3,216 copies
of the same registers, but the original ``tile_rst_n`` register now
serves tile 8 and its copy tile 2, the other way round, because the
original was placed nearer tile 8. The clean rebuild through replication
made exactly this build's copies (``REPLICATION PASS: both builds make the
same 3216 copies``), and no register drives more than one tile. The record
was renewed from this build, and both comparisons then passed.
