Clock tree stopped by a cloned divider gate
===========================================

``make global_route`` on commit ``0de85e7`` (placement of run ``placed-gaps``) stopped in the clock-tree stage::

    Error: cts.tcl, 255 cts: 135 registers have no clock after repair, look for a copied clock gate

The 135 flip-flops are the register file's, behind its twelve clock gates on the divider's output net. The tree builder reported that net with 4 sinks (the register-domain reset synchronizer), where a run on an earlier placement had counted the twelve gates as sinks. A probe after the tree showed the register file's gates on a new net driven by a copy of the divider gate::

    dbg: read gate CLK net after the tree: clonenet_1_net79073
    dbg: driven by clone_1_u_clock_divider/u_gate/u_cell sg13g2_slgcp_1

The copy carries no generated clock, so the timer sees no clock behind it. Placement does not make it: the copy is absent from ``5_global_place``, ``6_repair`` and ``7_placed``. It appears with and without ``-repair_clock_nets``, and with the divider gate left on the core clock during the tree. With ``set_dont_touch`` on the divider net the tree builder stops instead::

    [ERROR ODB-0372] Attempt to disconnect iterm u_registers/g_halfword\[1\].u_threshold_gate/u_cell/CLK of dont_touch net net79073

So the tree builder itself moves the register file's gates behind a copy of the divider gate. The next attempt is to build the register clock's branch with ``-clk_nets`` on its own, or to declare the generated clock on the copy after the tree. No routed database exists until then.
