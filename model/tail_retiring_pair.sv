// Scoreboard and window as the partition connects them

module tail_retiring_pair #(
  parameter bit MUTANT = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        insert_valid,
  input  logic [63:0] insert_descriptor,
  input  logic        dispatch_allowed,
  input  logic        retire_valid,
  input  logic [5:0]  retire_position,
  input  logic [6:0]  retire_entry,
  output logic [17:0] observed
);

  logic        scan_en;
  logic        test_enable;
  logic [5:0]  insert_position;
  logic        insert_ready;
  logic        link_valid;
  logic [6:0]  link_entry;
  logic        insert_fire;
  logic [6:0]  insert_entry;
  logic        full;
  logic        empty;
  logic        select_fire;
  logic [6:0]  select_entry;
  logic [63:0] descriptor;
  logic        retire_is_tail;

  // Run in the functional mode
  assign scan_en     = 1'b0;
  assign test_enable = 1'b0;

  assign insert_position = insert_descriptor[5:0];

  if (MUTANT) begin : g_mutant
    tss_scoreboard_mutant u_scoreboard (.*);
  end else begin : g_reference
    tss_scoreboard u_scoreboard (.*);
  end

  tss_window u_window (.*);

  // Compare what leaves the pair for the rest of the partition
  // The descriptor RAM's pins follow from these and the shared insert_descriptor, so equal
  // signals here also give equal descriptors.
  assign observed = {insert_fire, insert_entry, full, empty, select_fire, select_entry};

endmodule
