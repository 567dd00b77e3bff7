Partition synthesis with Booth multipliers
==========================================

Run on 2026-12-22, as run 2 but with ``SYNTH_ARGS = -noabc -booth`` in a build
folder of its own, to see whether Booth-recoded multipliers give the
requantizer's first stage some margin.

=========================  =============  ===========
figure                     stock (run 2)  Booth
=========================  =============  ===========
synthesized cells          57,847         57,334
placed cells               64,147         61,808
SLVT share                 25.2%          27.0%
worst setup slack at SS    +0.3 ps        +5.8 ps
=========================  =============  ===========

Booth saves 4% of the placed cells and gives 5.5 ps of slack, but the repair
took SLVT to 27.0% of cells against the limit of 28%, which leaves too little
room for repair after the clock tree. We kept the stock multipliers.
