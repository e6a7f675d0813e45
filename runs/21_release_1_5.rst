Release 1.5
===========

Runs 27 to 30 are release 1.5: one ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` on a fresh
clone of ``6aa7a33`` in the workspace, with an empty build folder. It took 6,680 s (111 minutes),
and the peak memory in use on the machine, sampled every 10 s, was 23.6 GB. The four sign-off runs
ended::

    SIGNOFF PASS pantin_cgp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pantin_cgp_wear: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pantin_cgp_wear_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pantin_cgp_140: 31 passed; not applicable: rebuilt, levels, faults

The command exited non-zero because one own check failed, the grade's floorplan check::

    FAIL  utilization at placed: 1653651 um2 of cells over 2751326 um2 free is 60.1% (limit 58.8%)

Every other own check passed on every level: scan shift, the four-state reset, the clock tree
report (with the grade's groups), the floorplan checks of the released levels, utilization (the
grade 53.28% against 55%), the layout comparisons with the base, and the views' comparison,
abstract check and spare list checks of all four levels. The grade's 15 bench runs at 7.142 ns
passed (latency 91 cycles).

The final DEFs of the base, the wear revision and change 1 equal release 1.4's byte for byte
(SHA-256 ``1bea115b``, ``824458db``, ``dea655d3``), and the grade's equals run 26's (``f5a97167``).
The commits after ``6aa7a33`` add the run ``imu_handshake`` to the grade's bench (which this
release run did not include), documents and run records.
