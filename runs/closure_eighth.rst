Closure, eighth round (runs 58 to 61)
=====================================

This round reads where the slice's post-route ECO loses the setup that its own
repair reports, and routes the top for the first time since the release run. Run 59
repeats run 53's ECO on the same routed slice, in two rounds. Runs 58 and 61 place
the slice again with keep-outs at the lookup macros' pin edges, and run 60 takes
run 56's top tree through global and detailed routing. The slice runs went on 4 to
6 threads and the top on 8, side by side.

The ECO in two rounds (run 59)
------------------------------

Run 53's ECO started from a routed slice at -122.6 ps and signed at -138.2 ps. Its
log shows where the time went. Setup repair on the extracted database ended at
-36.7 ps in the ECO's own view, with 13 endpoints left. Hold repair followed in the
same session, where the nets that setup repair and the clock edits had changed had
no parasitics (``EST-0027``, wire load models), and found 1,395 endpoints under
hold, against 12 at -30.5 ps before the ECO:

::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0046] Found 1395 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 999 hold buffers.

The worst path at sign-off, the residency tag SRAM's read data into
``u_lookup.stage4_data[84]``, runs through two of those buffers (``hold10258`` and
``hold10259``, 71 ps at SS), which global route's database does not have. They sit
where the read path shares the flop's D net with a hold path from the port register
``u_queue.input_quad[134]``, which is clocked 62 ps before ``stage4_data`` at FF
(149.4 against 211.6 ps). That hold path signed at +34.8 ps, so most of the delay
was not needed.

The ECO now runs in two rounds, each routed and extracted in full before the next
repair. The setup round makes the clock edits and repairs slew, capacitance and
setup. The hold round starts from the setup round's database and its extraction and
repairs hold alone. Run 59 ran both rounds on run 53's routed slice (4 threads), and
sign-off checked slack, clocks, electrical, routing and IR on the result:

.. list-table:: Run 53's routed slice, one ECO round against two
   :header-rows: 1

   * - Item
     - Run 53 (one round)
     - Run 59 (two rounds)
   * - Cells changed by setup repair and the clock edits
     - 1,499, with the hold buffers
     - 500
   * - Setup after the setup round, extracted
     - not measured
     - -106.9 ps, TNS -36.6 ns; hold -51.7 ps
   * - Hold repair
     - 1,395 endpoints, 999 buffers
     - 1,299 endpoints from -51.7 ps, 304 buffers
   * - Route violations after the ECO
     - 31
     - 41 (28 at the residency lines SRAM's south-east corner)
   * - Sign-off setup at SS
     - -138.2 ps, 971 endpoints, TNS -28.1 ns
     - -109.4 ps, 1,158 endpoints, TNS -38.6 ns
       (``u_combine.stage7_entry[3]`` to ``u_combine.g_bank[0].u_age.count[1]``)
   * - Sign-off hold
     - -31.9 ps at FF, 12 endpoints
     - met at every corner (+4.6 ps)
   * - Slew at SS
     - 69 pins over, worst 548.2 ps
     - 62 pins over, worst 553.9 ps
   * - Clock slew at TT; port register skew at SS
     - 163.3 ps on 87 pins; 84.3 ps on 222 registers
     - 190.2 ps on 88 pins; 85.1 ps on 234 registers (both on
       ``u_lookup.u_translation.lru``)
   * - Routing (sign-off)
     - 17 shorts
     - 14 shorts, at the same corner
   * - IR drop
     - pass
     - pass

The worst setup is 28.8 ps better and hold is met at all three corners, for the
first time in the closure rounds, for 10.5 ns more TNS. The tag SRAM's read path left the
list of the worst paths, and the combine buffer's stage-7 entry register, which
fans out to every entry's age and busy logic, leads it.

The setup round's route did not converge. It stopped twice on a pin without access
(``DRT-1231``, the scan enable of an untouched flop beside a changed one), took the
pin's net off and started again in the same session, and after the second restart
its passes held at 10,420 violations, spread over the whole slice. Run 53's ECO had
one such restart and ended with 31. The hold round's route took the rest down to 41.
