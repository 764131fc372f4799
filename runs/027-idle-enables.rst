Run 027: the merger's copy gate on the queue's head load
========================================================

Release 4.0's merger opened the copy of a port's head whenever the head had
been popped or not valid in the last cycle. That enable is exact, since the
queue changes its head only then, but an idle port shows no head between
its markers, so its copy, key and low half loaded in every cycle. Idle, the
merger took 4.459 mW at 100 MHz and 4.953 mW at 111 MHz, more than release
3.0's 3.48 and 3.87 mW (design review, P8).

Commit 06c38c7 adds the queue output ``head_fresh``, a register that is high
in the cycle after the queue loaded its head register, and opens the copy
gate on it alone. The key and low-half gates follow the copy as before, so
nothing of a port loads between two of its records. The copy now equals the
queue's head of the cycle before in every cycle, as release 3.0's copy did.
The same commit declares each port's copy, key and low half inside its
generate block, which removes the simulator's MULTIDRIVEN warnings on
``in_record``, ``key`` and ``key_low``. The pin comparison with 25b058d
passed on all 28 runs (38 s).

The layout was built from synthesis in the working checkout with release
4.0's flow (8 threads, 2 min 7 s) and measured before any other change of
release 4.1, with sign-off's power check and the split:

.. code-block:: text

   signoff run signoff/evb.toml                --only power               --out ...
   signoff run signoff/evb_power_idle.toml     --only power               --out ...
   signoff run signoff/evb_111.toml            --only power,slack,clocks  --out ...
   signoff run signoff/evb_111_power_idle.toml --only power               --out ...
   python3 scripts/power_split.py FOLDER build/flow/final.v

.. list-table:: Core power at typical, mW (merger in parentheses)
   :header-rows: 1

   * - case
     - release 4.0 (run 026)
     - this run
   * - idle, 100 MHz
     - 14.362 (4.459)
     - 10.969 (1.205)
   * - idle, 111 MHz
     - 15.540 (4.953)
     - 11.777 (1.337)
   * - workload, 100 MHz
     - 14.775
     - 14.410 (1.367)
   * - workload, 111 MHz
     - 15.394
     - 14.619 (1.429)

Idle core power fell by 23.6% at 100 MHz and 24.2% at 111 MHz, inside the
bounds of 12.92 and 13.98 mW, and the merger is now well below release
3.0's figures. The workload gains too, because a port's copy no longer loads
in the cycles in which its queue is empty between bursts. The keys, low
halves and configuration data now load once per record, so no further
enable was added for them. In the idle split the merger's 1.205 mW is
0.886 mW in registers, 0.290 mW in its clock network and 0.029 mW in
logic.

At 111 MHz the same layout read setup +0.150 ns and hold +0.088 ns, and the
``clocks`` check passed with per-port spreads of 0.484 / 0.519 / 0.445 /
0.466 ns at slow. The layout was not taken to GDS and no other check was
run on it.
