Runs
====

``runs.csv`` holds one row for each stage of each decisive run: level, run
name, stage, worst setup slack at the slow corner, total negative slack, worst
hold slack at the fast corner, global-route overflow, router violations, cell
area and the commit. ``worktree`` in the commit column means that the run was
made from scripts that were still being edited; their final form is in the
commits that added the clock tree, routing and finishing stages. A patch
file's name in the commit column means a run of that patch on the commit it
names, which was not kept in the flow. The records
beside the table give the causes and fixes.
