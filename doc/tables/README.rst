Timing and spare-cell tables
============================

These files are generated and committed as written. The per-port
(``port_skew_*``), output (``output_table_*``) and clock tree
(``clock_tree_*``) tables at slow, typical and fast come from
``scripts/port_skew.tcl``, ``scripts/output_table.tcl`` and
``scripts/clock_tree.tcl``, which the project's own checks
(``scripts/signoff_checks.sh``) run on the final layout with sign-off's
parasitics. The copies here are release 4.2's, from its release run (run
033). The output tables are given at 100 MHz and, with the suffix ``_111``,
at 111 MHz. The per-port and clock tree tables are the same at both grades.
``spare_cells.txt`` is written by ``scripts/spare_list.py`` straight after
the last stage, and ``pad_list.txt`` by ``scripts/pad_table.py``.

The power tables (``power_3.0_*``) split sign-off's power figure by group of
cells and by unit. They are written by ``scripts/power_split.py`` from one
sign-off run's power report and the final netlist, and named by release,
grade, corner and, for the marker-only case, ``idle``. Run 024 made them on
release 3.0's layout. Release 4.0's tables (``power_4.0_*``) are copied
from its release run (run 026), in which ``make signoff`` writes the split
of each grade's typical workload to ``build/checks/signoff/power_split.txt``
and ``build/checks/signoff_111/power_split.txt``, and of the four power
measurements at the fast corner and in the idle case to
``build/checks/power/*.txt``. Release 4.1's tables (``power_4.1_*``) come
from its release run (run 029) in the same way, and its power split names
the receive spare groups and their ties as a unit of their own. Release
4.2's tables (``power_4.2_*``) come from its release run (run 033) in the
same way.
