Run 36: the kit's extra DRC rules on release 1.3
================================================

A release run of over 10,000 cells leaves the kit's extra DRC rules out, so
sign-off's drc check ran once with them on release 1.3's layout, as run 30
did on release 1.2's. The layout was built by ``make gds`` at commit
``8859ea4``, whose flow, constraints and RTL are those of release 1.3
(``fc03e61``); run 35 showed that this build gives run 33's ``final.def``
byte for byte.

::

    signoff run signoff/stowage_eq_extra_rules.toml --only drc -j 8 --out build/signoff/extra_rules
    PASS  drc          3 of 3 items passed, 4220 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
            note: density was not checked

==========================  =====================  =======
item                        result                 markers
==========================  =====================  =======
GDS against the database    0 missing shapes,      n/a
                            0 differing cells
main deck, front end        pass                   0
main deck, back end         pass                   0
wells                       pass                   0
extra rules, six parts      pass                   0
rules run                   862                    0
==========================  =====================  =======

The run took 1 h 10 min with eight threads, alone on the machine (about
20 GB at its peak). Density was not checked, and both SRAM types stay
black boxes, as in runs 19 and 30.
