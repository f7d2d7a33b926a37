===================
Yuma-MSCH Documents
===================

Yuma-MSCH is the eight-channel media scheduler of a hybrid persistent-memory
module controller, built in ASAP7 at 900 MHz. It sits between the host link
controller and eight nonvolatile-media PHYs, queues requests per bank, issues
reads first and suspends writes in program for reads. It is built as one
channel partition, placed eight times, and a top level with ten SRAMs.

The documents are listed in the following table.

.. list-table:: Documents
   :header-rows: 1
   :widths: 35 65

   * - Title
     - Contents
   * - Yuma-MSCH Specification
     - Design, clocks and resets, partition and top units, ordering rules,
       suspend and resume, performance, size, floorplan and clocking, budgets and
       the verification plan
   * - Yuma-MSCH Interface Specification
     - Ports, host protocol and credits, register map, PHY protocol,
       pass-through, scan, reset behaviour and the outcomes where requests meet
   * - Yuma-MSCH Design Review
     - Review findings with their fixes and the tests that cover them
   * - Yuma-MSCH Integration Notes
     - Hand-off views, clocks and resets from the chip, PHY pin order,
       outlines and pins, clock insertion, port budgets, scan, power grid,
       timing exceptions and status
