m01: first mutant runs
======================

The mutants and coverage checks ran at both levels on the twelve-run bench
(commit af3b106).

=========== ============= ================ ============= ===========
level       all mutants   control mutants  coverage      time
=========== ============= ================ ============= ===========
blackthorn  pass          pass             pass          943 s
eq_tile     25 of 30      pass             pass          345 s
=========== ============= ================ ============= ===========

Survivors at the top: a saturation direction in a CORDIC row, one
carry-save bit of a mix tree, an overflow term of the weight update, bit
14 of the swap period counter (a period above 16,384), the configuration
select of the energy floor's load, and ``busy`` in the gain reset. At the
tile: four Booth digit terms of single taps, the lowest bit of one mix
column and the reset of ``ffe_a_swap``.

The datapath survivors need coefficients that the model's sets never
produce (a particular radix-4 digit in one tap of one component). The
control survivors need a long period, a commit of taps alone followed by
an energy test, and an engine restart during the gain reset. These go into
the bench as directed checks; the RTL is not changed for them.
