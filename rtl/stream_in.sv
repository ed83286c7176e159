// Residual stream input

module stream_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tuser,
  output logic [1:0]   re_write_en,
  output logic [5:0]   re_write_addr,
  output logic [255:0] re_write_data,
  output logic         rbg_valid,
  output logic         rbg_buffer,
  output logic         rbg_carrier,
  output logic [6:0]   rbg_index,
  output logic         rbg_short,
  output logic         rbg_after_drop,
  input  logic         rbg_release,
  output logic         drop_pulse
);

  logic         unit_clk;

  logic         ready;
  logic         beat_accepted;

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic [7:0]   beat_user;
  logic [1:0]   write_en;

  logic [5:0]   count;
  logic         short_rbg;
  logic [7:0]   first_user;
  logic         discarding;

  logic         position_first;
  logic         position_last;
  logic         position_before_last;
  logic         fault;
  logic         beat_in_rbg;
  logic         rbg_done;
  logic         rbg_dropped;
  logic         drop_carrier;
  logic         discarding_next;
  logic [5:0]   count_next;

  logic         fill_buffer;
  logic         oldest_buffer;
  logic [1:0]   buffer_full;
  logic         release_valid;
  logic [1:0]   buffer_full_next;
  logic         fill_next;
  logic         next_may_complete;
  logic         ready_next;

  logic [1:0]   dropped_since;
  logic [1:0]   stored_carrier;
  logic [6:0]   stored_index [2];
  logic [1:0]   stored_short;
  logic [1:0]   stored_after_drop;

  // Gate the unit clock
  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (s_axis_tvalid | rbg_release | beat_valid | drop_pulse | rst),
    .scan_en  (scan_en),
    .gated_clk(unit_clk)
  );

  // Register the input beat
  // The data flops load on every open clock with no enable, so nothing but the register
  // follows the port. Only the valid bit looks at tready.
  assign beat_accepted = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge unit_clk) begin
    beat_data <= s_axis_tdata;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_user <= '0;
    end else begin
      beat_valid <= beat_accepted;
      beat_last <= s_axis_tlast;
      beat_user <= s_axis_tuser;
    end
  end

  // Classify the registered beat
  assign position_first = (count == 6'd0);
  assign position_last = short_rbg ? (count == 6'd11) : (count == 6'd47);
  assign position_before_last = short_rbg ? (count == 6'd10) : (count == 6'd46);

  always_comb begin
    if (position_first) begin
      fault = (beat_user[6:0] > 7'd68) | beat_last;
    end else begin
      fault = (beat_user != first_user) | (beat_last ^ position_last);
    end
  end

  assign beat_in_rbg = beat_valid & ~discarding;
  assign rbg_done = beat_in_rbg & ~fault & beat_last;
  assign rbg_dropped = beat_in_rbg & fault;
  assign drop_carrier = position_first ? beat_user[7] : first_user[7];

  // Discard through the next tlast
  // A faulty beat that carries tlast ends the RBG itself, so the next beat starts a new one.
  assign discarding_next = (rbg_dropped & ~beat_last) | (discarding & ~(beat_valid & beat_last));

  // Advance the element position
  always_comb begin
    if (rbg_done | rbg_dropped) begin
      count_next = 6'd0;
    end else if (beat_in_rbg) begin
      count_next = count + 6'd1;
    end else begin
      count_next = count;
    end
  end

  // Keep the RBG state
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      count <= '0;
      discarding <= 1'b0;
      short_rbg <= 1'b0;
      first_user <= '0;
    end else begin
      count <= count_next;
      discarding <= discarding_next;
      if (beat_in_rbg && position_first) begin
        short_rbg <= (beat_user[6:0] == 7'd68);
        first_user <= beat_user;
      end
    end
  end

  // Update the buffer queue
  assign release_valid = rbg_release & buffer_full[oldest_buffer];
  assign buffer_full_next[0] = (buffer_full[0] & ~(release_valid & ~oldest_buffer)) | (rbg_done & ~fill_buffer);
  assign buffer_full_next[1] = (buffer_full[1] & ~(release_valid & oldest_buffer)) | (rbg_done & fill_buffer);
  assign fill_next = fill_buffer ^ rbg_done;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      buffer_full <= '0;
      fill_buffer <= 1'b0;
      oldest_buffer <= 1'b0;
    end else begin
      buffer_full <= buffer_full_next;
      fill_buffer <= fill_next;
      oldest_buffer <= oldest_buffer ^ release_valid;
    end
  end

  // Decide tready one beat ahead
  // The beat now at the port may be the last of its RBG, and the registered tready then
  // already covers the next beat. Lower tready for that next beat when the other buffer
  // is still busy, so no accepted beat is ever left without a buffer.
  assign next_may_complete = ~discarding & (beat_valid ? position_before_last : position_last);
  assign ready_next = ~buffer_full_next[fill_next] & ~(beat_accepted & next_may_complete & buffer_full_next[~fill_buffer]);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      ready <= 1'b1;
    end else begin
      ready <= ready_next;
    end
  end

  // Mask tready in reset
  // The mask with the synchronized reset lowers and raises tready on the same edges as the
  // reset itself, one edge ahead of the flop. It takes a reset copy of its own, so the
  // port sees one gate after two lightly loaded flops.
  assign s_axis_tready = ready & ~port_rst;

  // Schedule the buffer write
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      write_en <= '0;
    end else begin
      write_en[0] <= beat_accepted & ~discarding_next & ~fill_next;
      write_en[1] <= beat_accepted & ~discarding_next & fill_next;
    end
  end

  // Drive the write port
  assign re_write_en = write_en;
  assign re_write_addr = count;
  assign re_write_data = beat_data;

  // Record the drops of each carrier
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      dropped_since <= '0;
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= rbg_dropped;
      if (rbg_done) begin
        dropped_since[first_user[7]] <= 1'b0;
      end
      if (rbg_dropped) begin
        dropped_since[drop_carrier] <= 1'b1;
      end
    end
  end

  // Store the RBG description
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      stored_carrier <= '0;
      stored_index[0] <= '0;
      stored_index[1] <= '0;
      stored_short <= '0;
      stored_after_drop <= '0;
    end else if (rbg_done) begin
      stored_carrier[fill_buffer] <= first_user[7];
      stored_index[fill_buffer] <= first_user[6:0];
      stored_short[fill_buffer] <= short_rbg;
      stored_after_drop[fill_buffer] <= dropped_since[first_user[7]];
    end
  end

  // Present the oldest full buffer
  assign rbg_valid = buffer_full[oldest_buffer];
  assign rbg_buffer = oldest_buffer;
  assign rbg_carrier = stored_carrier[oldest_buffer];
  assign rbg_index = stored_index[oldest_buffer];
  assign rbg_short = stored_short[oldest_buffer];
  assign rbg_after_drop = stored_after_drop[oldest_buffer];

endmodule
