Task unit count select, a planned RTL change
============================================

The path
--------

In task_unit.sv, job_task[9:8] selects the bank for the whole 128-bit job_entry (``bank_read_data[job_task[9:8]]``). The operands are the four task_bank read registers, so no macro output is on the path. Bits 33:0 then pass through the count update (job_count subtracts or adds job_amount, or passes the count for a command) and through the BgModify arm of write_data_next into write_data_q. job_task[8] also drives the other 94 select bits, cmd_read_data and the bank port decode. It therefore sits on top of a buffer tree. job_task is written in BgIdle and then held through BgRead, BgWait1 and BgWait2, so the bank is known at least three cycles before BgModify uses job_count.

runs/c13_eco2_worst_paths.txt does not list the cells. worst_paths.py drops every line between the clock pins and the endpoint. The cells below come from the func SS setup report of run c14's extraction (not kept in the repository). It is the same path, with 900.0 ps from launch clock to D (895.2 ps in c13_eco2) and -18.8 ps of slack. In that report the path reads job_entry[2] (mux inputs from u_bank0 to u_bank3 read_data[2]) and carries from bit 2 to bit 27.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - ps
   * - launch, CLK to QN
     - job_task[8] (SDFHx4)
     - 60.5
   * - select buffer tree
     - rebuffer9776, place8599 to place8596 (five buffers)
     - 137.9
   * - 4:1 select of job_entry[2]
     - OA211 on job_task[8], AOI21 on job_task[9], BUFx6f place7120
     - 93.3
   * - count adder, carry from bit 2 to bit 27
     - AOI221, BUFx3, OA21, OA31, OA221, AO221, AO22, six MAJ
     - 469.6
   * - sum bit, write_data_next arm, enable and reset
     - OR5, AND2, OA21, OR3, AOI221
     - 138.7


The select therefore takes 231 ps before the adder sees its operand. The adder is a ripple carry (ADDER_MAP_FILE is empty) and takes about half of the path.

Change
------

We add one register. Nothing else in the task unit changes.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - change
   * - job_bank
     - 4
     - new. A one-hot copy of job_task[9:8], written in the three BgIdle branches that write job_task from the same bits (cmd_index[9:8], cmd_index_q[9:8], queue_head[49:48]). Its reset value is 4'b0001 because job_task resets to 0
   * - job_task
     - 10
     - unchanged. It still selects job_entry for job_hit, cmd_read_data and write_data_next[121:34], and it still drives the bank ports
   * - write_data_q
     - 128
     - unchanged. job_count now reads job_count_entry, the OR over banks of ``bank_read_data[bank][33:0] & {34{job_bank[bank]}}``


An assertion goes beside the queue assertion, under the same SYNTHESIS and __ICARUS__ guards. In BgModify it requires job_bank == 4'b0001 << job_task[9:8].

The function is unchanged cycle for cycle. job_bank is written in the same cycles and from the same bits as job_task, and both are reset together. After reset, job_bank therefore always equals the decode of job_task[9:8], and job_count_entry equals job_entry[33:0] in every cycle. No stage is added on any path to a port. The 4-cycle lookup, the 6-to-7-cycle read-modify-write, the command acknowledge, the STATUS busy timing and the event timing all stay as they are. The change touches these specification sections:

- Pipeline. The task macro outputs are still registered before the 4:1 bank select, and the count slice's select becomes a registered one-hot.
- Task count and completion, and Memories. The cycle counts and the bank mapping (bits 9 and 8) do not change.
- Modes and scan. Four more scan flops go on the eight chains. The odb script balances them, and scan counts in later records will read four more.
- Size. The task_unit figure of 7,208 cells rises by about 80 if that table is renewed.
- RTL freeze. The change needs a report. The reports are c13_eco2's +2.3 ps, which met only through useful skew, and c14's -18.8 ps. The 1.1 tree plan (Clock tree for release 1.1) adds no clock stage for setup.

The cost is four flops. They take a synchronous reset and no clock gate. In a Yosys run the task_unit logic grew from 4,657 to 4,739 ABC gates. We expect the five-buffer tree to leave the count path, and the two-level select to become an AND-OR fed directly by four flops with 34 loads each. The select output should then come at about 0.47 ns instead of 0.575 ns, a gain of 100 to 130 ps. That estimate is capped by the arrival of the bank read registers at the select, which no stored report shows. On the next placement, the paths from u_bank*.read_data to write_data_q[33:0] must be read first. Note that bits 38 to 40 of write_data_q also start at job_task[8] (+20.7 to +38.2 ps in c14). They run through seven buffers and the plain select without the adder. This change takes loads off that tree but does not fix those bits. If they become the worst, a second one-hot copy for job_entry (four more flops) would cover them.

Verification
------------

All of these ran on copies of the RTL outside the repository, at two threads. The change is not in
the RTL, which stays frozen until a timing report of the release 1.1 tree gives the reason.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - verilator --lint-only -Wall, task_unit
     - clean
   * - tests/units/run_task.sh
     - TASK UNIT PASS, log identical to the old RTL (50 lookups, 25 bank collisions)
   * - locked testbench, twelve plusargs of design.json, built with Verilator by hand
     - twelve BENCH PASS, logs identical to the old RTL (workload 23,021 cycles, hit latency 13)
   * - mutant with job_bank held at bank 0 for updates, assertion off
     - unit bench FAIL, 8 errors
   * - Yosys + ABC (shortened flow speed script, SLVT SS, no wire load), task_unit
     - longest logic path 554 ps before (from bank_read_data[0][5]), 393 ps after (from job_amount[3])
   * - eqy old against new (sat, macros black boxes, job_entry* not matched)
     - 1,284 of 1,285 partitions, job_count fails, 50 s
   * - SBY, job_bank == 4'b0001 << job_task[9:8] after the first reset
     - k-induction passes in under 1 s, induction fails on the mutant
   * - eqy old against a view with job_bank[bank] replaced by (job_task[9:8] == bank)
     - all 1,285 partitions, designs equivalent, 55 s


On the branch the change must pass ``signoff run signoff/kudus_ddp.toml --only bench,coverage,mutants``, with the locked tb/ unchanged. The new lines run in the same branches as job_task, so line and branch coverage (99.0% and 97.95% in release 1.0) should hold. The new lines also become mutation sites, and the unit bench and the assertion both catch a wrong bank.

A direct eqy run cannot prove the change. job_bank has no counterpart in the old RTL, so the job_count partition sees it as a free input, while its tie to job_task is an invariant of reachable states. The change is not a retiming either, because no register moves across logic. The three proofs in the table are practical together. SBY proves the invariant, eqy proves the view, and the view differs from the new RTL only by that substitution. The open Yosys frontend does not parse ``disable iff`` or ``|->``, so the SBY run needs an immediate-assert copy with stubs for the ICG and the fakeram. Without ``job_entry*`` unmatched, eqy also fails on the view.

Read for this note: task_unit.sv, task_bank.sv, sram_256x128.sv, clock_gate.sv, the c10, c12 and c13 path records, c13_release.rst, v1_surviving_mutants.rst, the specification sections above, run_task.sh, signoff/kudus_ddp.toml, design.json and config.mk, and run c14's netlist (6_final.v). Not run: the flow, sign-off, coverage, mutants and STA of the change.
