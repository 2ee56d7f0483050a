LEF abstract and setpoint pin order
===================================

``make check-abstract`` compared the LEF abstract of ``make views`` (``build/views/sea.lef``, written from ``build/flow/12_finish.odb``) with the final DEF (``build/flow/12_finish.def``) of the same build. The die is 1,549.92 x 1,050.84 um. The check took 2.6 s.

Pins, outline and supply agree with the layout. All 501 signal pins have the DEF's layer and rectangle, and they sit on the edges of the requirements (174 west, 226 east, 101 south, none north). ``VDD`` has 20 and ``VSS`` 21 TopMetal1 straps 4 um wide, equal to the TopMetal1 wires of the special nets and to the DEF's supply pins, and nothing lies on TopVia2 or TopMetal2.

The obstruction fails. The abstract lists the block's own metal shape by shape, so every layer from Metal1 to TopMetal1 is open between the shapes, and a top-level router would take these openings for free tracks over the block::

    FAIL  obstruction: Metal5 is open outside pin access on 505264.602 um2 (31.0% of the outline) in 337 areas, the largest of 263394.018 um2 within (0 0) (1549.92 1050.84)
    FAIL  obstruction: TopMetal1 is open outside pin access on 23025.370 um2 (1.4% of the outline) in 2 areas, the largest of 13904.079 um2 within (0 0) (21.96 1050.84)
    ABSTRACT FAIL: obstruction 6

The check allows a layer to be open only inside a pin shape of that layer grown by the layer's largest spacing in the technology LEF (0.6 um on Metal1 to Metal5, 1.64 um on TopMetal1). An obstruction over a pin is allowed.

A trial session outside the flow read the same database and wrote the abstract with ``write_abstract_lef -bloat_occupied_layers``. That abstract has one obstruction rectangle over the whole outline on each of Metal1 to TopMetal1, with the same pins, and it passes the check. The views script now writes the abstract with that option (8b678b0), and the check passes on the released layout, as Gladewater-SEA release notes give.

.. list-table::
   :header-rows: 1

   * - Layer
     - Open outside pin access, abstract of ``make views``
     - Open, trial abstract with ``-bloat_occupied_layers``
   * - Metal1
     - 169,021 um\ :sup:`2` (10.4%)
     - 0
   * - Metal2
     - 345,140 um\ :sup:`2` (21.2%)
     - 0
   * - Metal3
     - 329,084 um\ :sup:`2` (20.2%)
     - 0
   * - Metal4
     - 450,131 um\ :sup:`2` (27.6%)
     - 0
   * - Metal5
     - 505,265 um\ :sup:`2` (31.0%)
     - 0
   * - TopMetal1
     - 23,025 um\ :sup:`2` (1.4%)
     - 0

Faults
------

``make own-checks-faults`` copies the abstract with its obstruction replaced by one rectangle over the outline on each of Metal1 to TopMetal1, as the trial abstract has it. That copy passes, and each fault below is planted alone in a further copy. The run must see the kind of fault named alone in the verdict.

.. list-table::
   :header-rows: 1

   * - Fault
     - Verdict
   * - ``sp_in[5]`` moved one pin pitch (1.26 um) north
     - ``ABSTRACT FAIL: pin position 1``
   * - ``sp_out[3]`` on Metal4
     - ``ABSTRACT FAIL: pin layer 1``
   * - ``sp_out[64]`` left out
     - ``ABSTRACT FAIL: pin set 1``
   * - SIZE one site (0.48 um) wider than the die
     - ``ABSTRACT FAIL: outline 1``
   * - No Metal4 obstruction
     - ``ABSTRACT FAIL: obstruction 1``
   * - A 10 um square hole in the Metal5 obstruction
     - ``ABSTRACT FAIL: obstruction 1``
   * - A TopMetal2 obstruction
     - ``ABSTRACT FAIL: top metal 1``
   * - One ``VDD`` strap shifted 10 um east
     - ``ABSTRACT FAIL: supply 2``
   * - ``reg_ack`` mirrored to the north edge in both the LEF and the DEF
     - ``ABSTRACT FAIL: pin edge 2``
   * - Setpoint bits 40 and 41 swapped on both edges of a DEF copy
     - ``PIN ORDER FAIL: 2 problems``
   * - ``sp_out[9]`` moved one pin pitch north in a DEF copy
     - ``PIN ORDER FAIL: 2 problems``

Setpoint pin order
------------------

``make views`` writes ``build/views/sea_setpoint_pins.csv`` and the table of Gladewater-SEA integration notes, Setpoint bus, from the same DEF. The 128 bits stand on Metal3 from y 175.56 um to 335.58 um at a pitch of 1.26 um, with ``sp_in[k]`` and ``sp_out[k]`` at the same height.

Not checked
-----------

The check reads DEF pins only in orientation N, and no polygon or via in a pin. It does not compare the TopMetal1 pads of the vias under the straps, the antenna figures, the pin directions beyond equality with the DEF, or the abstract's timing. Whether the top-level router accepts an obstruction that covers a block's pins, as the trial abstract has it, was not tried.
