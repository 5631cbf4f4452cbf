r49 sign-off of the base levels as laid out under the corrected constraints
==========================================================================

Under the constraints from the lock the base levels lay out other than release 1.5 (run r43), so the layouts that the main checkout builds from the locked files were judged by the sign-off command, without ``--record``, in the main checkout at commit 4cb1282, whose layout stages are those of fe80a15.
No own check and no release run was made of them.

``rxe`` (final DEF sha256 ``c9ba7b01160e9579...``) passed 28 checks and failed the record alone, on two figures of the constraints::

    PASS  slack        36 of 36 items passed, 386 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 790, recorded as 792 (within 0.02)
            fail exceptions: 15, recorded as 14 (within 0.02)
    SIGNOFF FAIL rxe (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The metal levels read the same 15 exceptions with the same constraints (runs r45 and r46), so the count moved with the constraints from the lock; which exception the command counts anew was not looked into.
Setup is +43.6 ps at the slow corner (1.5: +59.8 ps), hold +12.2 ps at the fast corner (1.5: +11.3 ps), and the static drop 1.20% on VDD and 1.14% on VSS.
The rows of ``runs/signoff.csv`` stay those of the signed-off 1.5 layout, whose figures the release runs r40 and r41 judged.

``rxe512`` (final DEF sha256 ``081939475e7f1f1e...``) passed 28 checks too, and its record failed on the same two figures and on two that its new layout moved::

    FAIL  record       14 of 18 items passed, 0 s
            fail cell_area_um2: 10195, recorded as 9979.7 (within 200)
            fail excepted_endpoints: 790, recorded as 792 (within 0.02)
            fail exceptions: 15, recorded as 14 (within 0.02)
            fail setup_slack_ns: 0.033382, recorded as 0.003156 (within 0.02)
    SIGNOFF FAIL rxe512 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +33.4 ps (1.5: +3.2 ps), hold +12.3 ps (1.5: +10.1 ps), and the static drop 0.61% on VDD and 0.91% on VSS.
Both layouts would need a whole run with ``--record``, their own checks and a release run to be signed off, and neither is the base of the metal levels.
