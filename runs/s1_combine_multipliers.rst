Combine multiplier count
========================

We synthesized the combine unit alone for each allowed COMBINE_MULTIPLIERS value before choosing
one. Each run used Yosys with the flow's ABC speed script on the ASAP7 LVT SS libraries, with the
platform's dont-use list, then OpenSTA at 943 ps with 28 ps of setup uncertainty, ideal clocks and
no wire parasitics. The two accumulator macros are not counted.

.. list-table::
   :header-rows: 1

   * - multipliers
     - cells
     - flops
     - worst slack
     - worst path
   * - 3
     - 15,959
     - 1,064
     - +225 ps
     - 9-bit table lookup, 12 levels
   * - 4
     - 13,952
     - 1,259
     - +236 ps
     - update to accumulator write data, 14 levels
   * - 5
     - 15,211
     - 1,456
     - +296 ps
     - update to accumulator write data
   * - 6
     - 17,370
     - 1,649
     - +290 ps
     - update to accumulator write data

Every value closes the combine stage at 943 ps, so the choice falls to the cell count. The whole
design is above the planned 48,000 instances with any value, so the value with the fewest cells
comes nearest: COMBINE_MULTIPLIERS = 4. Three multipliers need 512-entry tables, and five or six
add a multiplier stage each for smaller tables, so the count is not monotonic.

Not run: the flow's own synthesis of each value. The unit test (tests/units/run.sh) passes for
all four values.
