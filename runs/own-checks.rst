=====================================
The project's own checks on bad input
=====================================

Each check that the project writes was run once on an input made bad on
purpose, to see it fail. The bad inputs were built outside the repository and
are not kept.

Floorplan check. A copy of the placed database of run place-2 had
``u_totals_ram_1`` turned from R0 to MY. Then
``CHECK_DB=<copy> openroad -exit scripts/check_floorplan.tcl`` printed::

    FAIL macro u_totals_ram_1.u_macro: MY (plan R0), 0.024 um from the south core edge, inside core 1
    FAIL bank channels: -7.702 9.018 um
    FAIL macro overlap: u_totals_ram_0.u_macro and u_totals_ram_1.u_macro
    FAIL check_floorplan: 4 failures

and exited with 1. A missing database gives ``FAIL read: ORD-0007`` and exit 1.

Power script. With the activity file of the four-channel run removed, the
script printed ``power: error: activity file .../four.vcd is missing or
empty`` and exited with 2. With the activity read under the wrong scope it
printed ``workload annotates 0.0% of the pins, below 95%`` and exited with 2.
A netlist whose bench run failed stopped the simulation step with exit 1.

Reference model self-check (``make model-check``). Each of 23 deliberate
faults in the model, one at a time, made a test fail: among them rounding with
+1 instead of +2, 7-bit saturation, a wrong cosine entry, the point (5,4), a
wrong polynomial, truncation at 10,231 chips, no carry cancel after a borrow,
code-only sidebands (their aligned correlation fell from 0.54 to 0.03 of the
fine peak), reversed history, wrapping totals and tlast on the header. A
corrupted ``expect.hex`` was also caught by ``kirkbean_model.py --check``.

Flow checks in CI (``flow/ci_checks.tcl``). A copy of the SDC with one more
line, ``set_max_delay 500 -to [get_pins u_no_such_unit.*/D]``, was read on the
globally placed database of the same run in ``func``. The check printed::

    FAIL sdc func: [WARNING STA-0363] pin 'u_no_such_unit.*/D' not found.; ...

and exited with 1, while its other items (crossings, handshake words, reset
inputs, check_setup, macros, supplies) passed. The items for an unconstrained
endpoint, an illegal macro and an unconnected supply have not been shown
failing.
