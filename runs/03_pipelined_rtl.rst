Run 03: pipelined RTL with the speed script
===========================================

With the pipelined solver and pair path (0b0134e) and the speed script at ``-D 889``, placement gave::

    worst slack max -183.6
    tns max -2662.3
    Design area 12601 um^2 47% utilization.

Only 52 endpoints fail, in two units: the precoder's carry add (``im_total``, -183.6 ps) and its coefficient
difference ``b_diff`` (-154.2 ps), and the forward transform's fine twiddle (``high_im``, -142.2 ps). Each of them is
again a ripple of ``MAJx2`` cells (16 in a row for the 16-bit ``b_diff``), although the stage holds nothing else.
ABC's delay target at the full period is met by such a ripple in ABC's own delay model, so the mapping keeps it.
The next run lowers the target so that ABC maps every path for delay.
