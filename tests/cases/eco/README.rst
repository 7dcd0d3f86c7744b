Bad inputs of the revision's checks
===================================

Each case is a sed script that spoils a copy of the revision's routed DEF, which the check must then fail on the
fault it carries. ``make eco-checks-cases`` applies them to the layout in ``ECO_DIR`` and fails if a check passes
its bad input.

==========================  ====================  ==================================================
Case                        Check                 Fault
==========================  ====================  ==================================================
``moved_register.sed``      frozen registers      the first scan flop moved far along x
``grid_strap.sed``          frozen power grid     the first M5 strap of the supply wiring taken out
``moved_tap.sed``           frozen power grid     the first tap cell moved far along x
``moved_clock_via.sed``     frozen clock wiring   a via of the first clock net moved far along x
``resized_cells.sed``       4% budget             every OA332 and AO32 cell swapped to SLVT, about
                                                  19,000 cells
``large_hold_buffers.sed``  8% budget             every hold buffer made a BUFx24
==========================  ====================  ==================================================

The same target also runs the checks on inputs that cannot be read in full: a revision DEF cut off inside its
components and a base DEF that is missing.

``make eco-clock-figures-cases`` spoils the inputs of the integration notes' clock figures (``scripts/clock_figures.py``):
``clock_report_extra.txt`` is appended to the slow corner's clock report as a line that the script cannot read, and
a copy of the fast timing model has its ``ring_clk`` pin renamed. The script must fail on each.
