r23: release 1.2
================

A clone of commit 31829bd inside the project folder, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--release``: the three revisions were
built to GDS and views from empty, the sign-off command ran on the three
configurations side by side, and the project's checks ran on all three. The
base's and the respin's DEFs matched release 1.1's byte for byte (md5
7d20edc3 and af99276d), and the third stepping's matched the build of run
r22 (9a1686f2).

Three sign-off runs side by side with the project's checks ran out of
memory: the router's rule check of the base and of the third stepping (about
10 GB each) were killed by the kernel at 27 minutes, so those two runs ended
with an error on their routing check. Both runs were stopped, and each was
run again with ``--release`` in the same clone, on the same build, after
the project's checks had ended, four minutes apart. The respin's run of
``make signoff`` went through.

.. code-block:: text

   base, signoff run --release after make signoff (65 minutes, paused 8 of them):
   PASS  electrical   19 of 19 items passed, 2082 s
   PASS  slack        42 of 42 items passed, 2085 s
   PASS  lvs          11 of 11 items passed, 2766 s
   PASS  drc          3 of 3 items passed, 3896 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dambulla_pta: 30 passed; not applicable: frozen, rebuilt, levels, faults

   respin, make signoff SIGNOFF_ARGS=--release (80 minutes for the whole target):
   PASS  frozen       7 of 7 items passed, 1786 s
   PASS  routing      6 of 6 items passed, 1802 s
   PASS  drc          3 of 3 items passed, 4100 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dambulla_pta_respin: 31 passed; not applicable: rebuilt, levels, faults

   third stepping, signoff run --release after make signoff (54 minutes):
   PASS  frozen       7 of 7 items passed, 1018 s
   PASS  equiv        6 of 6 items passed, 1906 s
   PASS  routing      6 of 6 items passed, 2233 s
   PASS  drc          3 of 3 items passed, 3242 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dambulla_pta_stepping3: 31 passed; not applicable: rebuilt, levels, faults

=================== ========== ========== ===============
Figure (sign-off)   Base       Respin     Third stepping
=================== ========== ========== ===============
setup at ss         +0.177 ns  +0.175 ns  +0.171 ns
hold at ff          +0.081 ns  +0.081 ns  +0.081 ns
block power, tt     80.90 mW   80.92 mW   80.93 mW
clock power, tt     6.35 mW    6.36 mW    6.36 mW
cell area           570,294    570,294    570,294 um2
netlist cells       32,831     32,480     32,493
=================== ========== ========== ===============

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 31829bd in
12 minutes. The later commits change only documents.

The project's checks of ``make signoff`` passed on all three revisions:

========================================== =========== =========== ====================
Check                                      Base        Respin      Third stepping
========================================== =========== =========== ====================
layout, floorplan and scan targets         pass        pass        pass
port registers from the registers' mean    pass        pass        pass
momentum address reserve at ss             9.340 ns    7.142 ns    7.137 ns
scan shift through 9 chains                pass        pass        pass
spare cells, spare gates                   pass        pass        pass (2 opened)
four-state reset on the netlist            pass        pass        pass
layer XOR against the base                 \-          no change   no change below mcon
                                                       below mcon
spare gates of each change (limit 30)      \-          29, 18      22, and 29, 18
nets routed anew against the respin        \-          \-          49 (20 new, 29
                                                                   joined or split)
worst edge on the change's nets at ss      \-          \-          0.459 ns
read-back into read data bit 0, setup ss   \-          \-          +1.705 ns
seed present bits, setup ss / hold ff      \-          \-          +6.18, +5.50 /
                                                                   +0.699, +0.759 ns
register-port reset bench, four phases     \-          pass        pass, both registers
equivalence against the patched RTL        \-          EQUIVALENT  EQUIVALENT
========================================== =========== =========== ====================

Not run in this clone: the bad inputs (``checks-bad``, ``respin-checks-bad``,
``stepping3-checks-bad`` and the ``-bad`` proofs), which passed on the build
of run r22, and ``make check-core-reset-write``, a listed miss (run r22).
