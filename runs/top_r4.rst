Last electrical repair after the rounds
=======================================

This run made three rounds of setup repair and legalization, and then one
electrical repair at the global-route estimate for the slew misses of the
previous run. It ended at +7 ps with no failing end, and 12 slew misses were
left on the nets into the grid.

The tile's views were rewritten while this run was made. The same scripts on
the new views (the run in the top's main build folder) reached +47 ps in the
flow mode after the third round, and the last electrical repair then added
3,700 buffers for 365 slew misses and lost the slack::

   worst slack max 46.8
   worst slack max -308.2

==============================  =========  ====================
figure                          this run   same, newer views
==============================  =========  ====================
WNS, func, SS, routes (ps)      +7         -310
TNS, func (ps)                  0          -978
overflow                        0          0
==============================  =========  ====================

An electrical repair after the last timing round is therefore not safe, and
the next run repairs slew and setup within each round.
