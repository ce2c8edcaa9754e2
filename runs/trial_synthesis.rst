Trial synthesis (s1)
====================

The first synthesis of the full RTL at two covariance lanes gave 30,835 cells and 7,171
registers, against a planned size of about 50,000. The solver is about 21,000 of them (register
file 6,150, lane and its shifters 9,200, reciprocal 3,190), the other units about 14,000 before
the keep-register policy.

We kept L = 2. One lane would remove one covariance MAC lane and its bank port logic, moving the
count further from the plan, and it would stretch the window to four blocks. The planned size is
corrected to the synthesized one rather than padded, and the outline was sized from this
netlist: (cells after the scan swap + taps + macros) / 0.54 gives a core of 148.6 x 91.8 um inside
a 150.7 x 94.0 um die (1.60:1).

Synthesis meets the period by its own layout estimate with 4 ps to spare. Its worst path is a
reciprocal divider stage (three restoring steps per stage)::

    Path from u_solver.u_recip.g_divide[0].g_register.divisor_out[5] to
    u_solver.u_recip.g_divide[1].g_register.remainder_out[8]: ... slack 4.017

SLVT is 10.5% of cells after synthesis.
