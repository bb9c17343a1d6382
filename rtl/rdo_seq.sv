// Group sequencer of the context side.
// It takes the next header once the block is enabled and the previous group is decided, broadcasts the group's
// parameters and asks for one snapshot read of the starting state (the header's load slot, else the previous winner's
// slot when that group stored). Once the base plane holds it and the batcher holds the group's first candidate, it
// restores the working plane and starts the batcher, so the first batch reaches the update stage four cycles after the
// decision.
module rdo_seq (
  input  logic        clk,
  input  logic        rst,

  input  logic        core_enable,
  input  logic        dec_valid,
  input  logic [3:0]  dec_winner,

  input  logic        head_valid,
  input  logic        head_header,
  input  logic        head_size,
  input  logic [4:0]  head_count,
  input  logic [4:0]  head_resid_count,
  input  logic [7:0]  head_tag,
  input  logic [15:0] head_lambda,
  input  logic [15:0] head_kappa,
  input  logic [14:0] head_threshold,
  input  logic [15:0] head_cbf,
  input  logic [5:0]  head_store_base,
  input  logic        head_load_en,
  input  logic [5:0]  head_load_slot,
  input  logic        head_count_clamped,
  input  logic        head_slot_refused,
  output logic        header_pop,
  input  logic        candidate_ready,

  output logic        grp_valid,
  output logic        grp_size,
  output logic [4:0]  grp_count,
  output logic [4:0]  grp_resid_count,
  output logic [7:0]  grp_tag,
  output logic [15:0] grp_lambda,
  output logic [15:0] grp_kappa,
  output logic [14:0] grp_threshold,
  output logic [15:0] grp_cbf,
  output logic        grp_count_clamped,
  output logic        grp_slot_refused,
  output logic [5:0]  store_base,

  output logic        reload_request,
  output logic [5:0]  reload_slot,
  output logic        group_start,
  output logic        first_batch
);

  typedef enum logic [1:0] {
    Idle,
    Read,
    Start
  } state_t;

  state_t      state;
  logic        decided;
  logic        has_group;
  logic [3:0]  winner_held;
  logic [3:0]  winner;
  logic        take;
  logic        reading;

  // Header take
  assign take = (state == Idle) & head_valid & head_header & core_enable & (decided | dec_valid);
  assign header_pop = take;

  assign winner = dec_valid ? dec_winner : winner_held;
  assign reading = head_load_en | (has_group & ~grp_slot_refused);

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      winner_held <= dec_winner;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decided <= 1'b1;
      has_group <= 1'b0;
    end else if (take) begin
      decided <= 1'b0;
      has_group <= 1'b1;
    end else if (dec_valid) begin
      decided <= 1'b1;
    end
  end

  // Group parameters
  always_ff @(posedge clk) begin
    if (rst) begin
      grp_valid <= 1'b0;
    end else begin
      grp_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      grp_size <= head_size;
      grp_count <= head_count;
      grp_resid_count <= head_resid_count;
      grp_tag <= head_tag;
      grp_lambda <= head_lambda;
      grp_kappa <= head_kappa;
      grp_threshold <= head_threshold;
      grp_cbf <= head_cbf;
      grp_count_clamped <= head_count_clamped;
      grp_slot_refused <= head_slot_refused;
      store_base <= head_store_base;
    end
  end

  // Starting state read
  always_ff @(posedge clk) begin
    if (rst) begin
      reload_request <= 1'b0;
    end else begin
      reload_request <= take & reading;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      reload_slot <= head_load_en ? head_load_slot : store_base + {2'b00, winner};
    end
  end

  // Start sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= Idle;
    end else begin
      case (state)
        Idle: begin
          if (take && reading) begin
            state <= Read;
          end else if (take) begin
            state <= Start;
          end
        end
        Read: begin
          state <= Start;
        end
        Start: begin
          if (candidate_ready) begin
            state <= Idle;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // The first batch is formed in the restore cycle, so it is in the update stage one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      group_start <= 1'b0;
      first_batch <= 1'b0;
    end else begin
      group_start <= (state == Start) & candidate_ready;
      first_batch <= group_start;
    end
  end

endmodule
