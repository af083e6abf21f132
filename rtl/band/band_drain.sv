module band_drain #(
  parameter int LAGS = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LAGS-1:0][35:0] shadow_even,
  input  logic [LAGS-1:0][35:0] shadow_odd,
  input  logic                  load,
  input  logic [2:0]            load_pass,
  input  logic                  tag_first,
  input  logic                  tag_last,
  input  logic                  tag_map,
  input  logic [3:0]            shift,
  input  logic                  ready,
  output logic                  res_valid,
  output logic [31:0]           res_data,
  output logic [3:0]            res_bin,
  output logic [5:0]            res_lag,
  output logic                  res_first,
  output logic                  res_last,
  output logic                  res_map,
  output logic                  res_end,
  output logic                  read_done,
  output logic                  busy,
  output logic [15:0]           drain_cycles
);

  localparam int TAG_BITS = 14;

  logic                reading;
  logic [5:0]          read_lag;
  logic [LAGS-1:0]     lag_select;
  logic                read_odd;
  logic                read_second;
  logic [2:0]          read_pass;
  logic                read_first;
  logic                read_last;
  logic                read_map;
  logic                read_take;
  logic                read_final;
  logic [35:0]         pick_even;
  logic [35:0]         pick_odd;
  logic [35:0]         pick;
  logic [TAG_BITS-1:0] pick_tag;

  logic [3:0]                stage_valid;
  logic [3:0]                stage_second;
  logic [3:0][TAG_BITS-1:0]  stage_tag;
  logic                      read_move;
  logic                      move;
  logic                      move_next;
  logic [17:0]               value;
  logic [35:0]               square;
  logic                      square_pair;
  logic                      square_pair_next;
  logic [35:0]               square_i;
  logic                      power_valid;
  logic                      power_valid_next;
  logic                      power_load;
  logic [TAG_BITS-1:0]       power_tag;
  logic [35:0]               power;
  logic [35:0]               scaled;

  logic [1:0]  slot_count;
  logic        slot_head;
  logic        slot_tail;
  logic [1:0][45:0] slot;
  logic        offered;
  logic        offered_end;
  logic        moved;
  logic [1:0]  pending;
  logic        front;
  logic        output_load;
  logic        accepted;
  logic        counting;
  logic [15:0] count;

  // shadow readout, bin 2p lags 0 to LAGS-1 and then bin 2p+1, I before Q
  assign read_final = read_odd & lag_select[LAGS-1];
  assign read_take = reading & read_move;
  assign read_done = read_take & read_second & read_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_lag <= '0;
      lag_select <= LAGS'(1);
      read_odd <= 1'b0;
      read_second <= 1'b0;
      read_pass <= '0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_map <= 1'b0;
    end else if (load) begin
      reading <= 1'b1;
      read_lag <= '0;
      lag_select <= LAGS'(1);
      read_odd <= 1'b0;
      read_second <= 1'b0;
      read_pass <= load_pass;
      read_first <= tag_first;
      read_last <= tag_last;
      read_map <= tag_map;
    end else if (read_take) begin
      read_second <= ~read_second;
      if (read_second) begin
        lag_select <= {lag_select[LAGS-2:0], lag_select[LAGS-1]};
        if (lag_select[LAGS-1]) begin
          read_lag <= '0;
          read_odd <= 1'b1;
          reading <= ~read_odd;
        end else begin
          read_lag <= read_lag + 6'd1;
        end
      end
    end
  end

  // the shadows are read through a one-hot copy of the lag, which spares the wide decode of read_lag
  always_comb begin
    pick_even = '0;
    pick_odd = '0;
    for (int k = 0; k < LAGS; k++) begin
      pick_even = pick_even | (shadow_even[k] & {36{lag_select[k]}});
      pick_odd = pick_odd | (shadow_odd[k] & {36{lag_select[k]}});
    end
  end

  assign pick = read_odd ? pick_odd : pick_even;

  // tag fields: first, last, map, pass, odd bin, lag, end of interval
  assign pick_tag = {read_first, read_last, read_map, read_pass, read_odd, read_lag, read_final & (read_pass == 3'd7)};

  // stages 0 to 3 hold the value, its magnitude, the partial products and the square
  // The stages move as one and stop while a Q square finds the power register full, even in a
  // cycle where the output takes the power. The decision then depends on flops only and is
  // registered a cycle ahead, in two copies that synthesis must keep, one for the read side and
  // one for the stages.
  assign output_load = pending != 2'd2;
  assign square_pair = stage_valid[3] & stage_second[3];
  assign power_load = move & square_pair;
  assign square_pair_next = move ? stage_valid[2] & stage_second[2] : square_pair;
  assign power_valid_next = power_load | (power_valid & ~output_load);
  assign move_next = ~(square_pair_next & power_valid_next);

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_move <= 1'b1;
      move <= 1'b1;
    end else begin
      read_move <= move_next;
      move <= move_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      power_valid <= 1'b0;
    end else begin
      power_valid <= power_valid_next;
      if (move) begin
        stage_valid <= {stage_valid[2:0], reading};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      stage_tag <= {stage_tag[2:0], pick_tag};
      stage_second <= {stage_second[2:0], read_second};
      value <= read_second ? pick[17:0] : pick[35:18];
    end
  end

  band_square u_square (
    .clk   (clk),
    .load  (move),
    .value (value),
    .square(square)
  );

  // an I square never waits
  always_ff @(posedge clk) begin
    if (stage_valid[3] & ~stage_second[3]) begin
      square_i <= square;
    end
  end

  always_ff @(posedge clk) begin
    if (power_load) begin
      power <= square_i + square;
      power_tag <= stage_tag[3];
    end
  end

  assign scaled = power >> shift;

  // Two output slots. res_ready is seen a cycle late, so the result offered in the last cycle is
  // taken off the front only now, and the front and res_valid follow from flops through that move.
  assign moved = offered & ready;
  assign pending = slot_count - {1'b0, moved};
  assign front = slot_head ^ moved;
  assign res_valid = pending != 2'd0;
  assign {res_data, res_first, res_last, res_map, res_bin, res_lag, res_end} = slot[front];
  assign accepted = moved & offered_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      slot_head <= 1'b0;
      slot_tail <= 1'b0;
      offered <= 1'b0;
      offered_end <= 1'b0;
    end else begin
      slot_count <= pending + {1'b0, output_load & power_valid};
      slot_head <= front;
      if (output_load & power_valid) begin
        slot_tail <= ~slot_tail;
      end
      offered <= res_valid;
      offered_end <= res_end;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load & power_valid) begin
      slot[slot_tail] <= {(|scaled[35:32]) ? 32'hFFFF_FFFF : scaled[31:0], power_tag};
    end
  end

  assign busy = reading | (|stage_valid) | power_valid | res_valid;

  // last accumulate to last result accepted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      count <= '0;
      drain_cycles <= '0;
    end else if (load & (load_pass == 3'd7)) begin
      counting <= 1'b1;
      count <= '0;
    end else if (counting) begin
      if (accepted) begin
        counting <= 1'b0;
        drain_cycles <= count;
      end else begin
        count <= count + {15'd0, count != 16'hFFFF};
      end
    end
  end

endmodule
