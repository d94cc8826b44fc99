Vote threshold change
=====================

Release 1.2 adds a ring quality cut at the top: a bin whose best candidate has too few summed votes makes no
primitive. The change is made on the routed top of release 1.1, whose partitions, constraints and layout scripts stay
as they are, so that make still rebuilds release 1.1 bit for bit. This note is the plan of the change and the record
of how it is laid out. Interface gives the register and the rule.

From the 150 MHz grade on, the register is part of the RTL, model and bench, and the top is synthesized with it.
The patch, the change stage and its configuration named below stay in commit ``d8732ce``, from which release 1.2 is
rebuilt.

Function
--------

- Top register 2, the vote threshold, holds 8 bits and resets to 0. It is written like registers 0 and 1
  (configuration target 9, register 2), through the request register of ``u_config`` and a clock gate of its own.
- ``u_primitive`` judges each bin in the cycle of its table read, with ``read_mult`` against register 1 and
  ``read_vote`` against register 2, and registers the result in ``entry_pass``. A bin that fails either compare is
  discarded by the path that already takes bins below the multiplicity threshold, so the alignment and the
  primitive buffer's room see it as they saw such bins before.
- A write is served one cycle after the request register takes it, and the new value is seen by the compare from the
  next cycle on. Seen at the ports the order between a write and the bins that close around it is free.
- The functional reset, by ``rst_n`` or by ``mbist_mode``, clears the register, as it clears registers 0 and 1.
- At the reset value every bin passes the vote compare, so every run of release 1.1 must pass unchanged.

The RTL, model and bench changes are the patch ``eco/vote_threshold.patch``, which make applies to a copy of the
frozen files in ``build/tpg_top_vote/tree``.

What changes in the netlist
---------------------------

The patched RTL is synthesized with the frozen synthesis script. Synthesis picks other gates and names across the
whole top, so the change is not taken as a netlist. ``scripts/netlist_change.py`` compares the two synthesized
netlists by register name and takes only:

- the registers and clock gates that the frozen netlist lacks (8 flops of ``u_config/vote_threshold`` and
  ``u_config/u_vote_threshold_gate``),
- the registers whose data cone reaches one of them (``u_primitive/entry_pass``, input D),
- the combinational cones of their inputs, down to registers, macros and ports of the frozen design.

On the synthesized netlists that is 9 sequential cells and 68 cone cells, and the frozen cone of the replaced
``entry_pass`` input holds 36 cells. Equivalence of the final netlist with the patched RTL's synthesized netlist is
the sign-off's proof that nothing else changed.

Layout of the change
--------------------

The change stage (``flow/tpg_top_vote/change.tcl``) reads the frozen top's routed database and:

1. creates the new cells, the flops as the scan flop that ``u_config/threshold[3]`` is (``sg13g2_sdfrbpq_1``),
   joins their pins to the frozen nets named by the edit list, and joins the flops' reset and scan enable pins to
   the nets of ``u_config/threshold[3]`` and the new gate's clock and test enable pins to those of
   ``u_config/u_threshold_gate``, so that in shift the gate is open and the flops shift with the chain,
2. removes the cells that fed only the replaced input,
3. gives the new clock gate the two inverter stages that the tree gave the reference gate, with four registers on
   each leaf, so that the new registers are clocked like the registers that feed them,
4. places each new cell at the mean place of its neighbours and legalizes with every frozen cell locked,
5. stitches the 8 new flops into the chain of the nearest frozen flop, right after it (chain 39, which grows from
   372 to 380 flops),
6. repairs fanout, slew, hold and setup with every frozen cell and every net that reaches no new cell held,
7. routes incrementally: only nets that reach a new cell lose their wires, and every frozen net near them routes as
   a special net, whose wires the router only avoids, so that it cannot move them to make room (nets whose Metal1
   or Metal2 wires cross a new cell stay free, so that its pins can be reached),
8. checks the antenna rules on the routed wires and adds diodes, with another such route, only where a net breaks
   them, then places the fill,
9. writes the database, DEF and netlist, and extracts.

The sign-off configuration ``signoff/tpg_top_vote.toml`` holds the top's limits unchanged and a frozen table that
keeps ports, pins, pin order, outline, placement and clock tree of the frozen top. Its exceptions are the clock
tree's new sinks and cells and the removed cone cells, each named. Its goals bound the change from the synthesized
figures above, before the first frozen check was run: at most 154 cells added (twice the synthesized change, for
clock stages, buffers and diodes), 36 removed, none moved or resized, and 231 nets routed again (three for each
synthesized new cell).

The signed-off change added 89 cells, removed 24 and moved or resized none, and 217 nets were routed again (record
Vote threshold change on the routed top). The new compare is the top's worst setup path, at +0.359 ns.
