// Shared state of the slice stand-in

package stub_pkg;

  typedef struct {
    logic [1:0]  kind;
    logic [63:0] data;
    logic        last;
    int unsigned at;
  } word_t;

  int unsigned cycle;
  int          errors;
  int          credit_delay = 2;
  int          record_every = 8;
  int          end_delay = 20;
  word_t       received [8][$];
  logic [31:0] thresholds [8][16];
  int          reset_edges [8];
  int          late_gates [8];

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("STUB ERROR at cycle %0d: %s", cycle, text);
    end
  endfunction

endpackage
