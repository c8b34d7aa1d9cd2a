// Behavioural stand-in of the slice for top-level unit runs

module pde_slice #(
  parameter int LANES = 16
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        in_credit,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  output logic        det_valid,
  output logic [63:0] det_data,
  input  logic        det_ready,
  output logic        busy,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  import stub_pkg::*;

  int          id;
  int unsigned last_edge;

  // Input and threshold registers
  logic        held_valid;
  logic [1:0]  held_kind;
  logic [63:0] held_data;
  logic        held_last;
  logic        held_cfg;
  logic [7:0]  held_addr;
  logic [31:0] held_value;

  // Level state
  bit          level_active;
  bit          owns;
  int          row_words;
  int          rows;
  int          row_word;
  int          row;
  int          words_seen;
  int          words_expected;
  int          slots;
  int          held;
  int          end_wait;
  int          stripe;
  logic [4:0]  level;
  int unsigned release_at [$];
  logic [63:0] records [$];
  logic        out_valid;
  logic [63:0] out_data;

  assign scan_out = 4'd0;

  // Take the slice number from the instance name
  initial begin : name_slice
    string path;
    path = $sformatf("%m");
    id   = -1;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_slice") begin
        id = path[i + 7] - "0";
      end
    end
    if (id < 0 || id > 7) begin
      $fatal(1, "stand-in slice %s has no slice number in its name", path);
    end
    last_edge = 0;
  end

  // Start a level from its slice header
  task automatic start_level(input logic [63:0] header);
    int width;
    int height;
    int first;
    int stop;
    width  = int'(header[10:0]);
    height = int'(header[26:16]);
    level  = header[36:32];
    stripe = int'(header[50:42]);
    first  = int'(header[61:51]);
    owns   = first + 24 <= width && height >= 64;
    stop   = (first + stripe + 24) / 8;
    if (stop > (width + 7) / 8) begin
      stop = (width + 7) / 8;
    end
    row_words      = owns ? stop - first / 8 : 0;
    rows           = height;
    row_word       = 0;
    row            = 0;
    words_seen     = 0;
    words_expected = owns ? rows * row_words : 0;
    slots          = 6 * row_words;
    held           = 0;
    end_wait       = end_delay;
    level_active   = 1'b1;
  endtask

  // Take a pixel word and report a record every few rows
  task automatic take_pixel();
    if (!level_active || !owns) begin
      fail($sformatf("slice %0d got a pixel word outside an owned level", id));
    end
    held++;
    if (held > slots) begin
      fail($sformatf("slice %0d line buffer overrun, %0d words held of %0d", id, held, slots));
    end
    release_at.push_back(cycle + credit_delay);
    words_seen++;
    row_word++;
    if (row_word == row_words) begin
      row_word = 0;
      if (row % record_every == record_every - 1) begin
        records.push_back({3'd1, level, 12'((row * 4) % stripe), 12'(4 * row), 32'(id * 100000 + row)});
      end
      row++;
    end
  endtask

  always @(posedge core_clk) begin
    logic credit;
    credit = 1'b0;
    if (!rst_n) begin
      reset_edges[id]++;
      held_valid   = 1'b0;
      held_cfg     = 1'b0;
      level_active = 1'b0;
      held         = 0;
      release_at.delete();
      records.delete();
      out_valid    = 1'b0;
    end else begin
      // Check that the gate opened a cycle ahead of each word
      if ((in_valid || cfg_valid) && last_edge != cycle - 1) begin
        late_gates[id]++;
        fail($sformatf("slice %0d clock opened late", id));
      end

      // Write the word that the input register holds
      if (held_valid) begin
        received[id].push_back('{kind: held_kind, data: held_data, last: held_last, at: cycle});
        case (held_kind)
          2'd0: take_pixel();
          2'd1: start_level(held_data);
          default: begin
          end
        endcase
      end
      if (held_cfg) begin
        thresholds[id][held_addr[3:0]] = held_value;
      end

      // Capture the next word, which must not be a header while busy nor a threshold inside a level
      if (busy && in_valid && in_kind == 2'd1) begin
        fail($sformatf("slice %0d got a header while busy", id));
      end
      if (cfg_valid && (level_active || held != 0 || records.size() != 0 || out_valid)) begin
        fail($sformatf("slice %0d got a threshold inside a level", id));
      end
      held_valid = in_valid;
      held_kind  = in_kind;
      held_data  = in_data;
      held_last  = in_last;
      held_cfg   = cfg_valid;
      held_addr  = cfg_addr;
      held_value = cfg_data;

      // Free slots in fill order
      if (release_at.size() != 0 && release_at[0] <= cycle) begin
        void'(release_at.pop_front());
        held--;
        credit = 1'b1;
      end

      // End the level once every word is in and the records are queued
      if (level_active && words_seen == words_expected) begin
        if (end_wait == 0 || !owns) begin
          records.push_back({3'd2, level, 56'd0});
          level_active = 1'b0;
        end else begin
          end_wait--;
        end
      end

      // Offer records
      if (out_valid && det_ready) begin
        out_valid = 1'b0;
      end
      if (!out_valid && records.size() != 0) begin
        out_data  = records.pop_front();
        out_valid = 1'b1;
      end
    end
    last_edge <= cycle;
    in_credit <= credit;
    det_valid <= out_valid;
    det_data  <= out_data;
    busy      <= held_valid || held_cfg || level_active || release_at.size() != 0 ||
                 records.size() != 0 || out_valid;
  end

endmodule
