.. ----------------------------------------------------------------------------
.. r10_mutants.rst  Mutant check of the testbench
.. ----------------------------------------------------------------------------

=====================
r10 Mutants caught
=====================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and the bench must catch 26 and 14. The first run
(``signoff run signoff/smj_top.toml --only lock,design,bench,mutants``, 19.5
minutes at ``-j 4``) failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1169 s
           fail all: 76.667 % (at least 85), 23 of 30 caught

Each survivor was answered with a test at the ports, written from the
specification:

- A lost write-back of the fourth bitmap bank (columns 192 to 255) survived
  because no job reached run 192 with matching keys on both sides. The overflow
  run now has a case whose late runs join each other, and a lost write-back
  gives a duplicate pair.
- Faults in merge cells 2 and 8 survived because no run filled every sorter
  stage. A new run, ``backlog``, holds ``pair_ready`` low until ingest has
  stalled for 200 cycles, and a case of key-ordered runs drains the last
  stage's first half early.
- A start flag of the register port that a snapshot never cleared survived
  because STATUS was read only once a job ended. The csr run now starts eight
  jobs at shifting phases against the snapshot loop.
- The counters are read right after a core reset, as the interface now states.

With twelve runs the check passed in CI at ``-j 12``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 685 s

That is 28 of 30 and 18 of 20. The four survivors left cannot reach the ports
in mode ``func`` or cannot be steered from them. doc/testplan.rst lists each
with its reason.
