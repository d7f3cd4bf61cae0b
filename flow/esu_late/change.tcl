# ==========================================================================
# change.tcl  registers and nets of the late change
# ==========================================================================

# New registers, named as synthesis of the late RTL names them: the domain
# whose nearest leaf clocks each one, and the registers it sits among.
set late_flop_cell SDFHx1_ASAP7_75t_R
set late_registers {
  {u_ring_node.keep_whole$_DFFE_PP_        u_ring_node.* {u_ring_node.threshold[0]$_DFFE_PP_ u_ring_node.threshold[3]$_DFFE_PP_}}
  {u_ring_node.settings_word[20]$_DFFE_PP_ u_ring_node.* {u_ring_node.settings_word[3]$_DFFE_PP_ u_ring_node.settings_req$_DFFE_PP_}}
  {u_ring_node.status_copy[23]$_DFFE_PP_   u_ring_node.* {u_ring_node.status_copy[22]$_DFFE_PP_ u_ring_node.status_ack$_DFFE_PP_}}
  {u_settings.captured_word[20]$_DFFE_PP_  u_settings.*  {u_settings.captured_word[3]$_DFFE_PP_ u_settings.word_fresh$_DFF_P_}}
  {u_settings.cfg_keep_whole$_DFFE_PP_     u_settings.*  {u_balancer.asg_split$_DFF_P_}}
  {u_settings.status_word[23]$_DFFE_PP_    u_settings.*  {u_settings.status_word[22]$_DFFE_PP_ u_settings.status_req$_DFFE_PP_}}
}

# Patch inputs: qn and d name a register's pin, root the net behind the
# repair buffers on its D pin, port the net behind a port's buffer, and new
# the output of a new register.
set patch_inputs [dict create \
  split_base          {root u_balancer.asg_split$_DFF_P_} \
  {degree[0]} {root u_balancer.asg_degree[0]$_DFF_P_} \
  {degree[1]} {root u_balancer.asg_degree[1]$_DFF_P_} \
  {degree[2]} {root u_balancer.asg_degree[2]$_DFF_P_} \
  {degree[3]} {root u_balancer.asg_degree[3]$_DFF_P_} \
  {degree[4]} {root u_balancer.asg_degree[4]$_DFF_P_} \
  {degree[5]} {root u_balancer.asg_degree[5]$_DFF_P_} \
  {degree[6]} {root u_balancer.asg_degree[6]$_DFF_P_} \
  {degree[7]} {root u_balancer.asg_degree[7]$_DFF_P_} \
  {degree[8]} {root u_balancer.asg_degree[8]$_DFF_P_} \
  {degree[9]} {root u_balancer.asg_degree[9]$_DFF_P_} \
  {degree[10]} {root u_balancer.asg_degree[10]$_DFF_P_} \
  {degree[11]} {root u_balancer.asg_degree[11]$_DFF_P_} \
  {degree[12]} {root u_balancer.asg_degree[12]$_DFF_P_} \
  {degree[13]} {root u_balancer.asg_degree[13]$_DFF_P_} \
  {degree[14]} {root u_balancer.asg_degree[14]$_DFF_P_} \
  {degree[15]} {root u_balancer.asg_degree[15]$_DFF_P_} \
  {degree[16]} {root u_balancer.asg_degree[16]$_DFF_P_} \
  {degree[17]} {root u_balancer.asg_degree[17]$_DFF_P_} \
  {degree[18]} {root u_balancer.asg_degree[18]$_DFF_P_} \
  {degree[19]} {root u_balancer.asg_degree[19]$_DFF_P_} \
  {degree[20]} {root u_balancer.asg_degree[20]$_DFF_P_} \
  {degree[21]} {root u_balancer.asg_degree[21]$_DFF_P_} \
  {degree[22]} {root u_balancer.asg_degree[22]$_DFF_P_} \
  {degree[23]} {root u_balancer.asg_degree[23]$_DFF_P_} \
  {threshold_n[0]} {qn u_settings.cfg_threshold[0]$_DFFE_PP_} \
  {threshold_n[1]} {qn u_settings.cfg_threshold[1]$_DFFE_PP_} \
  {threshold_n[2]} {qn u_settings.cfg_threshold[2]$_DFFE_PP_} \
  {threshold_n[3]} {qn u_settings.cfg_threshold[3]$_DFFE_PP_} \
  {over_half_n[0]} {qn u_balancer.queued_over_half[0]$_DFF_P_} \
  {over_half_n[1]} {qn u_balancer.queued_over_half[1]$_DFF_P_} \
  {over_half_n[2]} {qn u_balancer.queued_over_half[2]$_DFF_P_} \
  {over_half_n[3]} {qn u_balancer.queued_over_half[3]$_DFF_P_} \
  {settle_count_n[0]} {qn u_settings.settle_count[0]$_DFFE_PP_} \
  {settle_count_n[1]} {qn u_settings.settle_count[1]$_DFFE_PP_} \
  {settle_count_n[2]} {qn u_settings.settle_count[2]$_DFFE_PP_} \
  {settle_count_n[3]} {qn u_settings.settle_count[3]$_DFFE_PP_} \
  settings_req_sync_n {qn u_settings.u_settings_req_sync.second_stage$_DFF_P_} \
  settings_ack_n      {qn u_settings.settings_ack$_DFFE_PP_} \
  word_fresh_n        {qn u_settings.word_fresh$_DFF_P_} \
  core_ready_n        {qn u_settings.core_ready$_DFFE_PP_} \
  hold_assign_n       {qn u_settings.hold_assign$_DFFE_PP_} \
  hold_assign_next    {d u_settings.hold_assign$_DFFE_PP_} \
  core_rst_n_n        {qn u_reset.core_rst_n$_DFF_P_} \
  ring_rst_n_core_n   {qn u_reset.u_ring_core_sync.second_stage$_DFF_P_} \
  status_req_n        {qn u_settings.status_req$_DFFE_PP_} \
  status_ack_sync_n   {qn u_settings.u_status_ack_sync.second_stage$_DFF_P_} \
  captured_keep_n     {new u_settings.captured_word[20]$_DFFE_PP_} \
  cfg_keep_whole_n    {new u_settings.cfg_keep_whole$_DFFE_PP_} \
  status_keep_n       {new u_settings.status_word[23]$_DFFE_PP_} \
  word_keep_n         {new u_ring_node.settings_word[20]$_DFFE_PP_} \
  ring_rst_n_n        {qn u_reset.u_ring_sync.second_stage$_DFF_P_} \
  ring_in_valid       {port ring_in_valid} \
  {ring_in_flit[0]} {port ring_in_flit[0]} \
  {ring_in_flit[1]} {port ring_in_flit[1]} \
  {ring_in_flit[2]} {port ring_in_flit[2]} \
  {ring_in_flit[3]} {port ring_in_flit[3]} \
  {ring_in_flit[4]} {port ring_in_flit[4]} \
  {ring_in_flit[5]} {port ring_in_flit[5]} \
  {ring_in_flit[6]} {port ring_in_flit[6]} \
  {ring_in_flit[7]} {port ring_in_flit[7]} \
  {ring_in_flit[8]} {port ring_in_flit[8]} \
  {ring_in_flit[9]} {port ring_in_flit[9]} \
  {ring_in_flit[10]} {port ring_in_flit[10]} \
  {ring_in_flit[11]} {port ring_in_flit[11]} \
  {ring_in_flit[12]} {port ring_in_flit[12]} \
  {ring_in_flit[13]} {port ring_in_flit[13]} \
  {ring_in_flit[14]} {port ring_in_flit[14]} \
  {ring_in_flit[15]} {port ring_in_flit[15]} \
  {ring_in_flit[16]} {port ring_in_flit[16]} \
  {ring_in_flit[17]} {port ring_in_flit[17]} \
  {ring_in_flit[18]} {port ring_in_flit[18]} \
  {ring_in_flit[19]} {port ring_in_flit[19]} \
  {ring_in_flit[20]} {port ring_in_flit[20]} \
  {ring_in_flit[21]} {port ring_in_flit[21]} \
  {ring_in_flit[22]} {port ring_in_flit[22]} \
  {ring_in_flit[23]} {port ring_in_flit[23]} \
  {ring_in_flit[24]} {port ring_in_flit[24]} \
  {ring_in_flit[25]} {port ring_in_flit[25]} \
  {ring_in_flit[26]} {port ring_in_flit[26]} \
  {ring_in_flit[27]} {port ring_in_flit[27]} \
  {ring_in_flit[28]} {port ring_in_flit[28]} \
  {ring_in_flit[29]} {port ring_in_flit[29]} \
  {ring_in_flit[30]} {port ring_in_flit[30]} \
  {ring_in_flit[31]} {port ring_in_flit[31]} \
  {ring_in_flit[32]} {port ring_in_flit[32]} \
  {ring_in_flit[33]} {port ring_in_flit[33]} \
  {ring_in_flit[34]} {port ring_in_flit[34]} \
  {ring_in_flit[35]} {port ring_in_flit[35]} \
  {ring_in_flit[36]} {port ring_in_flit[36]} \
  {ring_in_flit[37]} {port ring_in_flit[37]} \
  {ring_in_flit[38]} {port ring_in_flit[38]} \
  {ring_in_flit[39]} {port ring_in_flit[39]} \
  {ring_in_flit[40]} {port ring_in_flit[40]} \
  {ring_in_flit[41]} {port ring_in_flit[41]} \
  {ring_in_flit[42]} {port ring_in_flit[42]} \
  {ring_in_flit[43]} {port ring_in_flit[43]} \
  {ring_in_flit[44]} {port ring_in_flit[44]} \
  {ring_in_flit[45]} {port ring_in_flit[45]} \
  {ring_in_flit[46]} {port ring_in_flit[46]} \
  {ring_in_flit[47]} {port ring_in_flit[47]} \
  {ring_node_id[0]} {port ring_node_id[0]} \
  {ring_node_id[1]} {port ring_node_id[1]} \
  {ring_node_id[2]} {port ring_node_id[2]} \
  {ring_node_id[3]} {port ring_node_id[3]} \
  {ring_node_id[4]} {port ring_node_id[4]} \
  settings_req_n      {qn u_ring_node.settings_req$_DFFE_PP_} \
  settings_ack_sync_n {qn u_ring_node.u_settings_ack_sync.second_stage$_DFF_P_} \
  status_req_sync_n   {qn u_ring_node.u_status_req_sync.second_stage$_DFF_P_} \
  status_ack_n        {qn u_ring_node.status_ack$_DFFE_PP_} \
  keep_whole_n        {new u_ring_node.keep_whole$_DFFE_PP_} \
  copy_keep_n         {new u_ring_node.status_copy[23]$_DFFE_PP_}]

# Patch outputs: d drives a register's D pin, loads takes over every load
# of the net behind a register's D pin.
set patch_outputs [dict create \
  split                 {loads u_balancer.asg_split$_DFF_P_} \
  captured_keep_next    {d u_settings.captured_word[20]$_DFFE_PP_} \
  cfg_keep_whole_next   {d u_settings.cfg_keep_whole$_DFFE_PP_} \
  status_keep_next      {d u_settings.status_word[23]$_DFFE_PP_} \
  hold_assign_next_late {d u_settings.hold_assign$_DFFE_PP_} \
  keep_whole_next       {d u_ring_node.keep_whole$_DFFE_PP_} \
  word_keep_next        {d u_ring_node.settings_word[20]$_DFFE_PP_} \
  copy_keep_next        {d u_ring_node.status_copy[23]$_DFFE_PP_} \
  out_flit_4_next       {d u_ring_node.ring_out_flit[4]$_DFF_P_}]

