Runs
====

Each row is one run of the flow on the full design, at the slow corner with
the aged derates and the 37 ps setup uncertainty. Slack is in picoseconds, on
estimated wires and ideal clocks, so hold is only indicative before the clock
tree. Area is the design area with the macros. Overflow and DRC count come
from global and detailed routing, which these runs did not reach.

===  ====================  =============  =====  ======  ====  ========  =========  ==========
run  change                stage reached  WNS    TNS     hold  overflow  DRC count  area (um²)
===  ====================  =============  =====  ======  ====  ========  =========  ==========
01   first full size       placement      −86.7  −432.6  −9.1  not run   not run    13,324
02   no FAx1 in synthesis  placement      −69.6  −234.1  −8.5  not run   not run    13,651
03   notch cleared         placement      −49.8  −163.9  −2.9  not run   not run    13,575
04   RTL updates only      placement      −34.9  −145.7  −8.3  not run   not run    13,683
05   RTL updates only      placement      −41.5  −183.2  −8.5  not run   not run    13,623
05a  lanes fenced (trial)  placement      −54.2  −429.6  −8.6  not run   not run    13,765
===  ====================  =============  =====  ======  ====  ========  =========  ==========

The bar at placement is −62 ps (5% of the period). Runs 04 and 05 took in
edits to the lane, prefix, clip, write-back and control RTL, with the flow
unchanged. Their worst paths are the lanes' first multiply stage, as run 02
describes. Each run that decided something has a record beside this table:

- Run 01, ripple adders: chains of full-adder cells, barred from synthesis.
- Run 02, paths left in the RTL: the planner and the lane multiply, reported
  for the RTL.
- Run 03, cells in the notch: the floorplan check failed on the CI stage, and
  the flow now moves stray cells out of the blockage.
- Run 05, lanes at the channel mouths: fencing the lanes there moved the
  long hop onto the prefix sums, so the lanes stay free.
