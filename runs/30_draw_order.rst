Run 30: the bench's random draws in two simulators
==================================================

The project's simulator follows sign-off's schedule in only three of the
bench's eleven runs (run 26 of these records). The suspected cause was the
bench's one generator state, drawn by several processes: the APB driver at
``apb_clk`` edges, the test thread and its forked traffic at ``clk`` edges.
Where two of them draw in one time step, the language leaves their order to
the simulator.

``tests/draws/`` tests this with a probe of the project's own. The locked
bench stays as it is: ``draw_log.patch`` is applied to a copy of ECO 1's
bench in ``build/draws`` and logs every draw's time, process (the ``clk``
drivers' block, the APB driver's block, or the test thread) and value, and
every item that a driver takes. ``make draws`` runs the copy in the project's
simulator and in Verilator with the options of sign-off's bench, and
``compare_draws.py`` names the first time step at which two logs depart and
how: the order of processes swapped, the same draws landing in different
fields, or draw counts differing. ``make draws_compare_fails`` shows that the
comparison passes a log against itself, fails a swapped pair and cannot run
on a log without its end line or with an unreadable line.

What it showed
--------------

==============  ==============  ======================  ===============================
run             window          steps where processes   departure
                                draw together (project
                                / Verilator)
==============  ==============  ======================  ===============================
random, seed 1  5,000 cycles    63 / 81                 202.273 ns: one statement's
                                                        draws land in other fields
churn           32,000 cycles   128 / 129               38,560.652 ns (cycle 31,072):
                                                        one add's handle, 35 against 14
directed        5,000 cycles    14 / 14                 none (control)
==============  ==============  ======================  ===============================

- Up to their first departure, both simulators make the same draws in the
  same order. Where the test thread and a driver draw in one time step, the
  test thread draws first in both.
- The two drivers draw in one time step only on the rising edges that
  ``clk`` and ``apb_clk`` share, once every 10,000 ``clk`` cycles. There the
  project's simulator runs the APB driver first and Verilator the ``clk``
  drivers. In the swaps seen before any other departure (three in the churn
  run), both drivers drew only filler for idle or ignored bus bits, so the
  stimulus did not change.
- Every departing run instead starts where one statement makes several
  draws: the project's simulator evaluates a call's arguments from left to
  right and Verilator from right to left. In the random run with seed 1 the
  first ``PROF_TOP`` write (profile 4) is 0xE7630124 in the project's
  simulator and 0xE7620003 in Verilator, from the same three draws.
- The crossing and limits runs give identical stimulus, and the directed run
  differs only in 65 order handles, which is why those three runs follow
  sign-off's schedule.

The departures are therefore not a race between processes, which was ruled
out for every departure seen, but an order of evaluation inside one
statement that the language leaves open. It is a weakness of the locked
bench: a draw must be made in a statement of its own, before the call or
the concatenation that uses it, for two simulators to agree. The fix waits
for a job that changes the bench. The probe's log changes neither
simulator's run, and the Verilator build gives sign-off's log of the random
run with seed 1 line for line.

Not checked: the reserved bits that the concatenations also fill in a
different order, and the values of ``fill_ready`` drawn at a shared edge.
