04 Scan pin budgets in the functional mode
==========================================

The early sign-off run on the placed design of run 02 failed its ``sdc``
check on the scan pins in the functional mode:

::

    FAIL  sdc          21 of 23 items passed, 826 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: [0, 0] ns as written at SS (max above 0)
            fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: [0, 0] ns as written at SS (max above 0)

The functional constraints gave the scan pins a delay of 0, and the
specification gives them no budget in that mode. The clock, reset and
test-mode pins passed with their own entry in the sign-off configuration. We
gave the scan pins half a period of their chain's clock, as the other ports
of each domain have, in the constraints and in the configuration.

Synthesis was unchanged (169,203 cells). After detailed placement the worst
setup slack fell from +56.1 ps to +44.9 ps, because the three worst paths now
end at scan outputs: a coefficient-store flop at the end of chain 11 reaches
``scan_out[11]`` with 44.9 ps to spare. The worst internal paths still run
through the predictors' interpolation, from +54.8 ps. This is the database
from which the README's figures come (commit ``3d6d174``).

=====================  ===========  ===========
Figure                 Run 02       This run
=====================  ===========  ===========
WNS (ps)               +56.1        +44.9
TNS (ps)               0            0
placed cells           181,416      181,435
SLVT share             3.5%         3.5%
=====================  ===========  ===========
