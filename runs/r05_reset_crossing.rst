.. ----------------------------------------------------------------------------
.. r05_reset_crossing.rst  Raw core reset reaching the top's registers
.. ----------------------------------------------------------------------------

===================================
r05 Raw reset behind the test mux
===================================

The sign-off crossing check on the placed top
(``signoff run signoff/smj_top.toml --only crossings``) failed on the core
reset pin:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 132 s
           fail reset/core_rst_n: core_rst_n reaches u_lane0.rst_n, which is no
           flip-flop, ... and 617 more

Each reset synchronizer ends in a test-mode bypass, ``test_mode ? pin :
synchronized``. With ``test_mode`` held low by case analysis the pin should be
cut off, but synthesis had built the mux as an OA222 with the consensus term
``(pin | synchronized)``, which leaves the pin wired to the output whatever
``test_mode`` is. Keeping the synchronizer's hierarchy alone did not remove the
term.

The bypass is now an inverter and two AND-OR cells of the kit under
``dont_touch`` inside ``smj_reset_sync``, and synthesis keeps that module's
borders at the top. The same check then passed:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 114 s

``fab_rst_n``, ``reg_rst_n`` and ``por_n`` passed before and after. The shift
mode was not searched by the check, which says so in a note.
