..
   -----------------------------------------------------------------------------
   run15.rst
   Repeat of run14 on a new machine
   -----------------------------------------------------------------------------

######################################################################
Run run15: repeat of run14 on a new machine
######################################################################

Run run15 is one ``make signoff`` (8 threads, no ``--record``) in a clean clone of ``0b232ef``
with an empty build folder, on a machine that held none of the earlier build folders. It ran
from 03:41 to 07:46. The commits since release 1.0 change the README, and the ECO checks of
``ec53a78``, which add the clock-tree check on the ECO revision. No input of a flow stage differs
from run14's.

Results
=======

Every figure read repeats run14's: the flow's stage logs (60 hold buffers at the tree stage,
5,885,520 um of global route without overflow, no detailed-route violation after 14 passes), the
sign-off figures of both revisions and every own check.

.. code-block:: text

   SIGNOFF PASS trac: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trac_eco: 31 passed; not applicable: rebuilt, levels, faults
   func ss_100C_1v60    registers insertion 6.148 min, 6.410 mean, 6.631 max ns, skew 0.482 ns
   PASS  register skew, SRAM offset and clock slew within their limits at every corner and mode
   FAIL  8423 clock sinks moved by over 1.000 ps at ss, 95.625 ps at bank\[9\].u_bank/entry\[5\].increment\[27\]$_DFF_P_/CLK
   FAIL  ECO checks: eco-clock-wires

The clock-tree lines are the ECO revision's, which ``make signoff-eco`` now checks (run14 ran
them by hand). The base's check again gave 0.418 ns of register skew at ss. Sign-off's base
figures: setup +0.605 ns at ss, hold +0.262, +0.109 and +0.051 ns at ss, tt and ff, 0.091% IR drop,
163.0 mW, 46.50% final utilization. The ECO revision: 154 cells added and 80 moved, setup +0.605
ns and hold +0.052 ns at ff. ``make signoff`` exited with status 2 on the ECO's clock-wire check,
which is the one known miss. Each revision counts one check more than in run14: without
``--record``, sign-off's ``record`` check compares the run with the rows in ``runs/signoff.csv``
(21 of 21 items passed), and in run14's ``--record`` run it was not applicable.

What was not run: ``make views`` and ``signoff run --release`` (both passed on run14's identical
databases).
