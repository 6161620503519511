The top's DRC with the kit's extra rule decks
=============================================

The top's sign-off leaves the kit's extra rule decks out, as a release does
above 10,000 cells, and runs the main decks alone (590 rules). ``make
drc-full-top`` runs sign-off's DRC check alone on a copy of the top's
configuration with ``extra_rules = true``. Before release 1.1 it had never
ended: at release 1.0 it ran on three cores and was stopped after all six
extra decks had ended with 0 markers, before the check's verdict.

The run
-------

``make drc-full-top DRC_FULL_CORES=8`` ran at 1cd0edd on the released top
layout, whose stage databases were equal to the hashes of release 1.0, on
eight cores beside the other work of the session. It ended with a verdict.

.. code-block:: none

   drc: PASS, 0 violations, 862 KLayout rules (main and extra decks)
   run time 6,584 s on 8 cores

The layout did not change in release 1.1: the top's stage databases of the
release run are equal to those of release 1.0 (runs/release_1.1.rst), so this
verdict holds for release 1.1.

Not checked
-----------

The run's log was kept in the build folder of a machine that has since been
replaced, so only the verdict line and the run time above were kept. The run
was not repeated on the layout of the release 1.1 run, which is the same.

Release 1.2
-----------

``make eco-drc-full-top DRC_FULL_CORES=6`` ran on the release 1.2 layout
(322691e) in the main build, from 05:54 to 07:21 on 23 December, beside the
capture simulation and the ECO's clean-clone run:

.. code-block:: none

   signoff run build/eco_checks/drc_full/tcpa_top_eco.toml --only drc -j 6 -v --out build/eco_checks/drc_full/signoff
   PASS  drc          3 of 3 items passed, 5217 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules
   figures: drc_violations=0

The tiles and the SRAMs are black boxes in this run, as in release 1.1's; the
tile is unchanged and keeps its own verdict, and density was not checked.

Release 1.3
-----------

``make drc-full-top DRC_FULL_CORES=5`` ran on the release 1.3 layout in the
main build, whose ``6_final.odb`` equals the release clone's at fc74f3c
(d09c710b03da473c), from 22:38 to 23:41 on 23 December, beside the clone's
own checks:

.. code-block:: none

   signoff run build/drc_full/tcpa_top.toml --only drc -j 5 -v --out build/signoff_drc_full
   PASS  drc          3 of 3 items passed, 3734 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules
   figures: drc_violations=0

The tiles and the SRAMs are black boxes, as before, and the tile keeps release
1.1's verdict.
