s01: the first build from a clean checkout
==========================================

``make signoff`` ran in a fresh clone of commit beb63fa, with ``build/`` a
new empty link, at the make file's thread counts (4, and 8 for the top's
detailed routing). The layouts had so far been built stage by stage, so this
was the first time one command took both levels from the RTL to sign-off.

The build stopped at the top's GDS merge::

    stamp: missing input build/eq_tile/6_final.gds
    make: *** [flow/blackthorn.mk:125: build/blackthorn/stamps/gds.stamp] Error 1

The merge reads the tile's GDS, but its rule named only the top's final
database, so make reached it before the tile's GDS existed. The rule now
depends on the tile's GDS when both flows are included (fe69cf1), and the
run went on from that stage in the same clone.

Results
-------

The tile passed every check, with all 17 recorded figures equal to those of
t05. The top's layout came out byte for byte the same as the one signed off
in p04: ``6_final.def`` and ``6_final.v`` have the same SHA-256 as that
build's. Its timing is therefore unchanged, and was read again for the two
thin margins.

============================= ============================ ==================
margin                        path                         slack
============================= ============================ ==================
top setup, SS                 ``adc_valid`` to the ``adc`` +23.8 ps
                              copies of tile 5, far east
top hold, FF                  scan stitch between two      +9.4 ps
                              ``adc`` copies of tile 12
tile hold, FF                 ``coef_ffe[131]`` into the   +3.7 ps
                              FFE bank
============================= ============================ ==================

The ``adc_valid`` path spends 443 ps after the 320 ps input delay: the input
buffer, a chain of inverters, the load-enable gate of the copies and six
repeaters across about 370 um to the farthest copies. The tile's hold margin
is on top of the 15 ps that its input budget already keeps (-20 ps minimum
against about -5 ps needed, see :doc:`../doc/implementation`). Neither went
negative, so nothing was changed.

The top's whole run ended SIGNOFF FAIL on two checks that could not run::

    ERROR mutants      0 of 1 items passed, 935 s
            error run: yosys had not finished after 15 minutes (patience = 3 triples every time-out)
    ERROR rtl          0 of 1 items passed, 941 s
            error run: read_slang: yosys had not finished after 15 minutes

Both read the top's RTL flat. That step took about 10 minutes in p04 on a
lightly loaded machine, and here it ran beside several simulation and
sign-off runs at a load average of 25 to 30 on 15 cores. The run's other 28
checks passed with the figures of p04. The own checks were not reached.

Timed alone at a load of about 7, the same flat read (sign-off's own
script, rerun by its command line) took 9 min 19 s and 1.8 GB. The 15-minute
limit left too little room, so the top's configuration now sets
``patience = 6``, a 30-minute limit for each of its tools. The design and
the checks are unchanged. The next clean build is s02.
