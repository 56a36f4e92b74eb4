r17: sign-off of main after the tree trials of run r16
======================================================

A clean clone of commit 53b18c0 inside the project folder, with an empty
build folder, ran ``make signoff``: both revisions from RTL to GDS and views,
both sign-off configurations side by side, and the project's checks. It took
74 minutes (the two DRC runs, which ended last, about 50 minutes each, side
by side), and make ended with status 0, so every project check passed.

.. code-block:: text

   OPEN  goals        4 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN dambulla_pta (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   OPEN  goals        8 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN dambulla_pta_respin (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

As in run r15, only the release 1.1 power goals failed, each on its pending
row; every other check passed, and the record check found each recorded
figure unchanged. The project's checks passed: floorplan and scan targets,
port register skew, momentum address, scan shift through nine chains, spare
cells, the four-state checks, the layer XOR, the respin's spare count and
both equivalence proofs. The final database of the base and the netlists and
DEFs of both revisions are byte for byte those of the main build at commit
384ed42, which are release 1.0's.

This run used the sign-off recipe that calls the project's checks as plain
make (commit 53b18c0); ``make -n signoff`` now prints that recipe without
running it. No ``--release`` run was made, since the goals are open.
