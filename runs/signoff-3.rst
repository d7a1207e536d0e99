Third whole sign-off
====================

This run repeated the second on the same layout, after the pending rows that the second
had closed were removed, and recorded the main figures in runs/signoff.csv with
``--record``. It took 34 minutes and ended in SIGNOFF OPEN: 27 checks passed, and the one
open item is the control-logic mutants::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
           fail control: 65 % (at least 70), 13 of 20 caught
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN qrd_engine (not signed off): 27 passed; open: mutants

The figures are those of the second run: setup +28.1 ps at SS, hold +3.8 ps at FF,
157.9 mW at TT on the throughput run, 21,159 cycles a problem. The seven control
survivors are argued in the verification plan, section Mutants, to change nothing at the
ports. No test that we could write catches them, and the design is not changed to remove
them.
