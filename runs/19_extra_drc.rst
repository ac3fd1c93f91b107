Run 19: the kit's extra DRC rules on the release layout
=======================================================

A release run of over 10,000 cells leaves the kit's extra DRC rules out, so
we ran sign-off's drc check once with them, on the GDS of run 16, which
equals the release GDS of run 20 except for the time stamps of its
structures:

::

    signoff run signoff/stowage_eq_extra_rules.toml --only drc -j 3 --out build/signoff/extra_rules
    PASS  drc          3 of 3 items passed, 4571 s

The configuration is the main one with ``extra_rules = true``. The run took
1 h 16 min at a peak of 8.1 GB. An earlier attempt beside the release run
was stopped to leave that run its memory.

==================  ==========  =======
deck                rules       markers
==================  ==========  =======
main (front, back)  590         0
extra, six parts    272         0
==================  ==========  =======

Every part of the extra deck, the latch-up rules (``LU.*``) among them,
reports no marker. Density was not checked, and both SRAMs stay black
boxes.
