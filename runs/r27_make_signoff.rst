r27: make signoff over four revisions from an empty build folder
=================================================================

``make signoff`` builds the four revisions and runs the sign-off command on
their four configurations. The files that a configuration reads must exist
before its run starts. The signoff rule now lists every one of them
(``SIGNOFF_INPUTS``: views, macro LEFs and netlists), and
``make check-signoff-inputs``, part of ``make ci``, reads make's own rule
database and fails when a file that a configuration names is not reached
from the goal, or when a file under ``build/`` that a rule needs has no rule.
The respin's, third and fourth steppings' final databases are tied to their
GDS like the base's, and the scan stitching report to global placement, so
``make stepping3``, ``make stepping4`` and the chain-length arguments build
from an empty folder on their own.

Checks of the makefile
----------------------

.. code-block:: text

   make check-signoff-inputs
   23 files named by 4 configurations, 0 not built by make signoff
   72 prerequisites under build/, 0 without a rule

   make check-signoff-inputs-bad
   fourth stepping's netlist variable defined below the signoff rule:
     build/stepping4/netlist/dambulla_pta.v: MISSING, a target that signoff does not reach
   no rule for the third stepping's final database:
     build/stepping3/flow/orfs/results/sky130hd/dambulla_pta/stepping3/6_final.odb: NO RULE,
     needed by build/flow/stamps/stepping4.sha256

On a clean clone of commit 04d60c0 with an empty build folder, ``make
stepping4`` built the four layouts in order and ``make
build/flow/checks/chain_lengths.args`` read the stitching report (nine
chains); both exited 0.

make signoff on commit 40f0ea1
------------------------------

A clean clone of commit 40f0ea1 with an empty build folder ran ``make
signoff`` (no ``SIGNOFF_ARGS``). The clone stood outside the project's
folder, so the sign-off command found no locked limits beside it and marked
the lock item not applicable; the lock was then compared on the same commit
in a clone inside the project's folder with ``signoff run <config> --only
lock`` for each configuration: PASS on all four.

The target ran for 91 minutes and exited 0. The four layouts and views were
built in 6 minutes, the fourth stepping's netlist for sign-off among them.

.. code-block:: text

   job               start     end       minutes  exit  tree_peak_gb  largest_process
   base              11:26:03  11:52:05  26.0     0     19.50         openroad.bin
   respin            11:43:14  12:09:55  26.7     0     23.44         openroad.bin
   stepping3         12:00:00  12:25:13  25.2     0     21.55         openroad.bin
   stepping4         12:22:57  12:51:01  28.1     0     20.83         openroad.bin
   base-checks       11:26:03  11:26:33  0.5      0     0.52          python3
   respin-checks     11:26:33  11:29:11  2.6      0     3.41          python3
   stepping3-checks  11:29:11  11:32:52  3.7      0     3.46          eqcheck
   stepping4-checks  11:32:52  11:43:14  10.4     0     3.39          eqcheck

   SIGNOFF PASS dambulla_pta: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dambulla_pta_respin: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dambulla_pta_stepping3: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dambulla_pta_stepping4: 30 passed; not applicable: lock, rebuilt, levels, faults

   fourth stepping:
   PASS  size         2 of 2 items passed, 6 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  gatesim      24 of 24 items passed, 1238 s

The check groups passed: the fourth stepping's layout checks, the core
reset, table reset and abandoned-access benches on RTL and the final
netlist, and the proofs of the respin, the third and the fourth stepping
against their patched RTL (EQUIVALENT).

=========================== =========== =========== =============== ===============
Figure (sign-off)           Base        Respin      Third stepping  Fourth stepping
=========================== =========== =========== =============== ===============
Setup at ss                 +0.177 ns   +0.175 ns   +0.171 ns       +0.161 ns
Hold at ff                  +0.081 ns   +0.081 ns   +0.081 ns       +0.081 ns
Clock power, workload at tt 6.354 mW    6.357 mW    6.359 mW        6.367 mW
Block power, workload at tt 80.90 mW    80.92 mW    80.93 mW        80.95 mW
Cells in sign-off netlist   32,831      32,480      32,493          32,569
=========================== =========== =========== =============== ===============

The views' DEFs have md5 7d20edc3, af99276d, 9a1686f2 and 1864db89. The
first three are release 1.2's. The fourth stepping's flow database DEF
(``6_final.def``) has md5 62051bd4, the layout of run r26; a clone of commit
bf101b8 built the same views DEF, 1864db89.

make signoff on commit 04d60c0
------------------------------

A clean clone of commit 04d60c0, inside the project's folder so that the
sign-off command compared the lock, with an empty build folder, ran ``make
signoff`` (no ``SIGNOFF_ARGS``). The target ran for 91 minutes and exited 0.

.. code-block:: text

   job               start     end       minutes  exit  tree_peak_gb  largest_process
   base              14:31:13  14:57:43  26.5     0     21.15         openroad.bin
   respin            14:51:20  15:18:29  27.1     0     20.81         openroad.bin
   stepping3         15:11:43  15:41:13  29.5     0     19.18         openroad.bin
   stepping4         15:25:38  15:56:14  30.6     0     20.86         openroad.bin
   base-checks       14:31:13  14:31:38  0.4      0     0.57          laypnr
   respin-checks     14:31:38  14:34:09  2.5      0     3.39          python3
   stepping3-checks  14:34:09  14:37:57  3.8      0     3.52          eqcheck
   stepping4-checks  14:37:57  14:51:20  13.4     0     3.45          eqcheck

   SIGNOFF PASS dambulla_pta: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dambulla_pta_respin: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dambulla_pta_stepping3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dambulla_pta_stepping4: 31 passed; not applicable: rebuilt, levels, faults

   fourth stepping:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  equiv        6 of 6 items passed, 398 s
   PASS  gatesim      24 of 24 items passed, 1315 s

The figures and the four views' DEF md5s are those of the run on 40f0ea1
above, for every revision. CI (``.ci/run`` with an empty HOME) passed on a
clean clone of the same commit.

What was not run
----------------

``make signoff SIGNOFF_ARGS=--release`` over the four revisions was not
run, so release 1.3 is not made. ``--record`` was not given, so
``runs/signoff.csv`` keeps the figures of runs r23 and r26, which these runs
match within the record check's tolerance.
