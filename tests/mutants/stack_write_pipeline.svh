  // Every operation along the slot belongs to a busy context, a slot carries
  // one operation, and a busy context has no finished search waiting.
  always @* begin
    if (settled) begin
      for (int c = 0; c < CONTEXTS; c++)
        assert (!(u_tile.u_context_rotation.context_busy[c] && u_tile.u_context_rotation.context_done[c]));
      if (u_tile.u_split_node_unit.stage1_valid || u_tile.u_stack_unit.early_valid[0] || u_tile.u_leaf_unit.stage_valid[1])
        assert (u_tile.u_context_rotation.context_busy[u_tile.u_context_rotation.slot - 3'd1]);
      if (u_tile.u_split_node_unit.stage2_valid || u_tile.u_stack_unit.early_valid[1] || u_tile.u_leaf_unit.stage_valid[2])
        assert (u_tile.u_context_rotation.context_busy[u_tile.u_context_rotation.slot - 3'd2]);
      if (u_tile.u_split_node_unit.stage3_valid || u_tile.u_stack_unit.early_valid[2] || u_tile.u_leaf_unit.stage_valid[3])
        assert (u_tile.u_context_rotation.context_busy[u_tile.u_context_rotation.slot - 3'd3]);
      if (u_tile.u_split_node_unit.late_valid[0] || u_tile.u_stack_unit.stage4_valid || u_tile.u_leaf_unit.stage_valid[4])
        assert (u_tile.u_context_rotation.context_busy[u_tile.u_context_rotation.slot - 3'd4]);
      if (u_tile.u_split_node_unit.late_valid[1] || u_tile.u_stack_unit.stage5_valid || u_tile.u_leaf_unit.stage_valid[5])
        assert (u_tile.u_context_rotation.context_busy[u_tile.u_context_rotation.slot - 3'd5]);
      if (u_tile.u_split_node_unit.late_valid[2] || u_tile.u_stack_unit.stage6_valid || u_tile.u_leaf_unit.stage_valid[6])
        assert (u_tile.u_context_rotation.context_busy[u_tile.u_context_rotation.slot - 3'd6]);
      if (u_tile.u_context_rotation.stage7_update.valid)
        assert (u_tile.u_context_rotation.context_busy[u_tile.u_context_rotation.slot - 3'd7]);
      assert ($countones({u_tile.u_split_node_unit.stage1_valid, u_tile.u_stack_unit.early_valid[0], u_tile.u_leaf_unit.stage_valid[1]}) <= 1);
      assert ($countones({u_tile.u_split_node_unit.stage2_valid, u_tile.u_stack_unit.early_valid[1], u_tile.u_leaf_unit.stage_valid[2]}) <= 1);
      assert ($countones({u_tile.u_split_node_unit.stage3_valid, u_tile.u_stack_unit.early_valid[2], u_tile.u_leaf_unit.stage_valid[3]}) <= 1);
      assert ($countones({u_tile.u_split_node_unit.late_valid[0], u_tile.u_stack_unit.stage4_valid, u_tile.u_leaf_unit.stage_valid[4]}) <= 1);
      assert ($countones({u_tile.u_split_node_unit.late_valid[1], u_tile.u_stack_unit.stage5_valid, u_tile.u_leaf_unit.stage_valid[5]}) <= 1);
      assert ($countones({u_tile.u_split_node_unit.late_valid[2], u_tile.u_stack_unit.stage6_valid, u_tile.u_leaf_unit.stage_valid[6]}) <= 1);
    end
  end
