r15: sign-off of main with the release 1.1 goals
================================================

At commit 92834a0, with the build of the default flow (release 1.0's layout,
whose final netlists and DEFs equal those of run r11 byte for byte), ``make
signoff`` ran both configurations side by side in 44 minutes, with the
release 1.1 goals in each and their power rows on the pending list.

.. code-block:: text

   OPEN  goals        4 of 6 items passed
   SIGNOFF OPEN dambulla_pta (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   OPEN  goals        8 of 10 items passed
   SIGNOFF OPEN dambulla_pta_respin (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Only ``clock_power_mw`` (9.28 and 9.29 against 6.5) and ``power_mw`` (85.03 and 85.05
against 82.5) failed, each on its pending row. ``cell_area_um2`` met its goal
at 579,661 um2. Every other check passed as in run r11, the record check too,
and so did the project's checks: floorplan and scan targets, port register
skew (0.089 ns at ss), momentum address (9.413 and 7.321 ns), scan shift
through nine chains, spare cells (5.54%), the four-state checks, the layer XOR
and the respin's spare count and equivalence.

The later commits of this round change the flow only behind variables that
are off by default, the ECO's matching of the read data hold mux and the
clock report; with them, the default flow's final netlists and DEFs of both
revisions are still those of run r11 byte for byte. No ``--release`` run was
made, since the goals are open.
