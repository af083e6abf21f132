module top_control (
  input  logic        clk,
  input  logic        rst_n,

  // settings, active copies where shadowed
  input  logic        run,
  input  logic [31:0] start_block,
  input  logic [13:0] n_coh,
  input  logic [15:0] n_sum,
  input  logic        settings_dirty,
  input  logic        clear_counts,
  output logic        apply,

  // filter bank blocks
  input  logic        blk_valid,
  input  logic [15:0] blk_samples,
  input  logic [31:0] blk_index,
  input  logic        lane_restart,

  // partitions
  output logic        smp_valid,
  output logic [15:0] smp_data,
  output logic        ivl_end,
  output logic        ivl_first,
  output logic        ivl_last,
  output logic        ivl_map,
  input  logic [3:0]  partition_busy,
  input  logic [3:0]  path_busy,

  // completion and readout, per band
  input  logic [3:0]  sum_done,
  input  logic [3:0]  sum_done_map,
  input  logic [3:0]  read_done,

  // status
  output logic        recording,
  output logic        waiting,
  output logic        discarded,
  output logic [63:0] map_count,
  output logic [3:0]  unread,
  output logic [3:0]  overrun,
  output logic [3:0]  held_map
);

  // A partition raises busy a few cycles after ivl_end, so idle is not trusted
  // until this many cycles after the last strobe.
  localparam int HOLDOFF_CYCLES = 16;

  // CHANNEL and THRESHOLD act on the filter bank pipeline, so recording starts
  // no earlier than this many cycles after an apply, to avoid a first block
  // computed with the old settings.
  localparam int SETTLE_CYCLES = 48;

  logic [4:0]  holdoff;
  logic [5:0]  settle;
  logic        idle;
  logic        apply_owed;
  logic        apply_due;
  logic        prepared;
  logic        eligible;
  logic        start;
  logic        take;

  logic [13:0] sample_count;
  logic [15:0] interval_count;
  logic        sum_map;
  logic        map_now;
  logic        last_sample;
  logic        last_interval;
  logic        summation_end;
  logic        proceed;

  // quiet periods
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= 5'(HOLDOFF_CYCLES);
      settle <= 6'(SETTLE_CYCLES);
    end else begin
      if (take && last_sample) begin
        holdoff <= 5'(HOLDOFF_CYCLES);
      end else if (holdoff != '0) begin
        holdoff <= holdoff - 1'b1;
      end
      if (apply) begin
        settle <= 6'(SETTLE_CYCLES);
      end else if (settle != '0) begin
        settle <= settle - 1'b1;
      end
    end
  end

  assign idle = (holdoff == '0) & ~(|partition_busy) & ~(|path_busy);

  // apply while stopped and idle
  assign apply_due = ~recording & idle & (apply_owed | settings_dirty) & ~apply;
  assign prepared = ~apply_owed & ~settings_dirty & ~apply & (settle == '0);

  // block selection
  assign eligible = blk_valid & run & (blk_index >= start_block);
  assign start = eligible & ~recording & prepared & ~lane_restart;
  assign take = blk_valid & (recording | start) & ~lane_restart;

  // interval position
  assign last_sample = sample_count == (n_coh - 1'b1);
  assign last_interval = (interval_count == (n_sum - 1'b1)) | (n_sum == '0);
  assign summation_end = take & last_sample & last_interval;
  assign proceed = run & ~settings_dirty;
  assign map_now = start ? ~sum_map : sum_map;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recording <= 1'b0;
      sample_count <= '0;
      interval_count <= '0;
      sum_map <= 1'b1;
      apply_owed <= 1'b1;
      waiting <= 1'b0;
    end else begin
      if (lane_restart) begin
        recording <= 1'b0;
        sample_count <= '0;
        interval_count <= '0;
        // The abandoned summation's map goes back to the one before it, so the next start
        // toggles onto the abandoned map and never onto the held one.
        if (recording) begin
          apply_owed <= 1'b1;
          sum_map <= ~sum_map;
        end
      end else if (take) begin
        recording <= 1'b1;
        sum_map <= map_now;
        if (!last_sample) begin
          sample_count <= sample_count + 1'b1;
        end else if (!last_interval) begin
          sample_count <= '0;
          interval_count <= interval_count + 1'b1;
        end else begin
          sample_count <= '0;
          interval_count <= '0;
          if (proceed) begin
            sum_map <= ~map_now;
          end else begin
            recording <= 1'b0;
            apply_owed <= 1'b1;
            waiting <= settings_dirty;
          end
        end
      end
      if (apply_due) begin
        apply_owed <= 1'b0;
        waiting <= 1'b0;
      end
    end
  end

  // strobes to the four partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      ivl_end <= 1'b0;
      ivl_first <= 1'b0;
      ivl_last <= 1'b0;
      ivl_map <= 1'b0;
      apply <= 1'b0;
      discarded <= 1'b0;
    end else begin
      smp_valid <= take;
      ivl_end <= take & last_sample;
      ivl_first <= take & last_sample & (interval_count == '0);
      ivl_last <= summation_end;
      ivl_map <= take & last_sample & map_now;
      apply <= apply_due;
      discarded <= eligible & ~recording & ~start;
    end
  end

  always_ff @(posedge clk) begin
    smp_data <= blk_samples;
  end

  // per band map status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_count <= '0;
      unread <= '0;
      overrun <= '0;
      held_map <= '1;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (sum_done[b]) begin
          map_count[16*b +: 16] <= map_count[16*b +: 16] + 1'b1;
          unread[b] <= 1'b1;
          held_map[b] <= sum_done_map[b];
        end else if (read_done[b]) begin
          unread[b] <= 1'b0;
        end
        if (sum_done[b] && unread[b] && !read_done[b]) begin
          overrun[b] <= 1'b1;
        end else if (clear_counts) begin
          overrun[b] <= 1'b0;
        end
      end
    end
  end

endmodule
