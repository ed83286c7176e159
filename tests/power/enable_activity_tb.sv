// Enable activity on the sustained workload
`timescale 1ns/1ps

module enable_activity_tb;

  idle_power_tb power ();

  `define LANE_BITS(l) ($bits(power.bench.dut.u_mac_array.g_lane[l].u_lane.a_real) \
    + $bits(power.bench.dut.u_mac_array.g_lane[l].u_lane.a_imag) \
    + $bits(power.bench.dut.u_mac_array.g_lane[l].u_lane.negated_real) \
    + $bits(power.bench.dut.u_mac_array.g_lane[l].u_lane.negated_imag) \
    + $bits(power.bench.dut.u_mac_array.g_lane[l].u_lane.b_real_selects) \
    + $bits(power.bench.dut.u_mac_array.g_lane[l].u_lane.ii_selects) \
    + $bits(power.bench.dut.u_mac_array.g_lane[l].u_lane.ri_selects))

  localparam int GROUPS = 16;

  longint cycles = 0;
  longint gate_open [GROUPS];
  longint loads [GROUPS];
  logic gate [GROUPS];
  logic load [GROUPS];
  string names [GROUPS];
  int bits [GROUPS];

  // Name each register group with a load enable
  // A group is clocked when its unit gate is open and loads when its enable is high.
  initial begin
    names = '{"mac_array row_even", "mac_array row_odd",
              "mac_array g_pair[0] operand_word a_even a_odd",
              "mac_lane g_lane[0] operands and selects", "mac_lane g_lane[1] operands and selects",
              "mac_lane g_lane[0] accumulator", "smoother difference difference_old", "smoother new_part",
              "scaler shifted", "scaler round_real round_imag", "matrix_post hold_real hold_imag",
              "sequencer bank_write_data", "stream_out m_axis_tdata", "stream_in re_write_data",
              "mac_array row_even behind u_row_even_gate", "mac_array row_odd behind u_row_odd_gate"};
    bits = '{$bits(power.bench.dut.u_mac_array.row_even), $bits(power.bench.dut.u_mac_array.row_odd),
             $bits(power.bench.dut.u_mac_array.g_pair[0].operand_word) + 64,
             `LANE_BITS(0), `LANE_BITS(1),
             $bits(power.bench.dut.u_mac_array.g_lane[0].u_lane.accumulator_real) * 2,
             $bits(power.bench.dut.u_smoother.difference) + $bits(power.bench.dut.u_smoother.difference_old),
             $bits(power.bench.dut.u_smoother.new_part),
             $bits(power.bench.dut.u_scaler.shifted),
             $bits(power.bench.dut.u_scaler.round_real) + $bits(power.bench.dut.u_scaler.round_imag),
             $bits(power.bench.dut.u_matrix_post.hold_real) + $bits(power.bench.dut.u_matrix_post.hold_imag),
             $bits(power.bench.dut.u_sequencer.bank_write_data),
             $bits(power.bench.dut.u_stream_out.m_axis_tdata),
             $bits(power.bench.dut.u_stream_in.re_write_data),
             $bits(power.bench.dut.u_mac_array.row_even), $bits(power.bench.dut.u_mac_array.row_odd)};
    foreach (gate_open[group]) begin
      gate_open[group] = 0;
      loads[group] = 0;
    end
  end

  // Sample the enables as the gate latches them
  always_comb begin
    gate[0] = power.bench.dut.u_mac_array.u_clock_gate.enable;
    load[0] = power.bench.dut.u_mac_array.row_write & ~power.bench.dut.u_mac_array.row_write_parity;
    gate[1] = gate[0];
    load[1] = power.bench.dut.u_mac_array.row_write & power.bench.dut.u_mac_array.row_write_parity;
    gate[2] = gate[0];
    load[2] = power.bench.dut.u_mac_array.g_pair[0].load_valid;
    gate[3] = gate[0];
    load[3] = power.bench.dut.u_mac_array.g_lane[0].u_lane.accept;
    gate[4] = gate[0];
    load[4] = power.bench.dut.u_mac_array.g_lane[1].u_lane.accept;
    gate[5] = gate[0];
    load[5] = power.bench.dut.u_mac_array.g_lane[0].u_lane.sum_valid;
    gate[6] = power.bench.dut.u_smoother.u_clock_gate.enable;
    load[6] = power.bench.dut.u_smoother.arrive_valid;
    gate[7] = gate[6];
    load[7] = power.bench.dut.u_smoother.difference_valid;
    gate[8] = power.bench.dut.u_scaler.u_clock_gate.enable;
    load[8] = power.bench.dut.u_scaler.arrive_valid;
    gate[9] = gate[8];
    load[9] = power.bench.dut.u_scaler.shift_valid;
    gate[10] = power.bench.dut.u_matrix_post.u_clock_gate.enable;
    load[10] = power.bench.dut.u_matrix_post.result_valid | power.bench.dut.u_matrix_post.advance;
    gate[11] = power.bench.dut.u_sequencer.u_clock_gate.enable;
    load[11] = |power.bench.dut.u_sequencer.write_enable;
    gate[12] = power.bench.dut.u_stream_out.u_clock_gate.enable;
    load[12] = power.bench.dut.u_stream_out.load;
    gate[13] = power.bench.dut.u_stream_in.u_clock_gate.enable;
    load[13] = gate[13];
    gate[14] = power.bench.dut.u_mac_array.u_row_even_gate.enable;
    load[14] = load[0];
    gate[15] = power.bench.dut.u_mac_array.u_row_odd_gate.enable;
    load[15] = load[1];
  end

  // Count over the power window
  always @(negedge power.bench.core_clk) begin
    if (power.opened != 0) begin
      cycles++;
      for (int group = 0; group < GROUPS; group++) begin
        gate_open[group] += longint'(gate[group] === 1'b1);
        loads[group] += longint'(gate[group] === 1'b1 && load[group] === 1'b1);
      end
    end
  end

  // Report when the power bench ends the run
  final begin
    $display("ACTIVITY CYCLES %0d", cycles);
    for (int group = 0; group < GROUPS; group++)
      $display("ACTIVITY GROUP %0d %0d %0d %0d %s", group, bits[group], gate_open[group], loads[group],
               names[group]);
  end

endmodule
