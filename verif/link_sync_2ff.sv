// Late-resolving synchronizer model

// Window in which the link's synchronizers may resolve late
package link_late_pkg;

  bit open = 1'b0;

endpackage

module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic        meta;
  logic        last_d;
  bit          late = 1'b0;
  int unsigned percent = 50;
  int unsigned seed = 1;
  logic [31:0] random;
  longint      changes = 0;
  longint      delayed = 0;
  string       path;
  string       list;

  // Hash the instance path, so that each instance draws its own sequence
  function automatic logic [31:0] path_hash(string text);
    logic [31:0] hash;
    hash = 32'h811C9DC5;
    foreach (text[i])
      hash = (hash ^ 32'(text[i])) * 32'h01000193;
    return hash;
  endfunction

  // Advance the xorshift generator
  function automatic logic [31:0] next_random(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Tell whether a comma-separated list holds the path or a suffix of it
  function automatic bit listed(string names, string where);
    int    start;
    int    length;
    string name;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        name = names.substr(start, i - 1);
        length = name.len();
        if (length > 0 && length <= where.len() && where.substr(where.len() - length, where.len() - 1) == name &&
            (length == where.len() || where[where.len() - length - 1] == "."))
          return 1'b1;
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // Choose the instances that resolve late
  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("link_late=%s", list))
      late = listed(list, path);
    void'($value$plusargs("link_late_percent=%d", percent));
    void'($value$plusargs("link_late_seed=%d", seed));
    random = path_hash(path) ^ seed;
    if (random == 0)
      random = 32'h2545F491;
    if (late)
      $display("link sync: %s resolves late on %0d%% of the input changes in the window, seed %0d", path, percent, seed);
  end

  // Keep the input as the last edge saw it
  always @(posedge clk)
    last_d <= d;

  // An input that changed just before an edge can leave the first stage
  // metastable, and it can then settle to the value from before the change.
  // The change reaches q one edge later. The next edge always takes the
  // input, because it has been stable for a whole cycle by then.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      q <= 1'b0;
    end else begin
      if (late && link_late_pkg::open && d !== last_d) begin
        changes++;
        random = next_random(random);
        if (random % 100 < percent) begin
          delayed++;
          meta <= last_d;
        end else begin
          meta <= d;
        end
      end else begin
        meta <= d;
      end
      q <= meta;
    end
  end

  final
    if (late)
      $display("link sync: %s saw %0d input changes in the window and passed %0d of them one edge late", path, changes, delayed);

endmodule

// Open the window for late resolution when rst_core_n falls, and close it a
// number of clk_reg edges after it rises. Late resolution also lengthens the
// accesses that the bench times its in-flight resets from, so it is kept
// away from them.
module link_late_window (
  input logic clk_reg,
  input logic rst_core_n,
  input logic scan_mode
);

  int edges = 16;
  int left = 0;

  initial begin
    void'($value$plusargs("link_late_window=%d", edges));
    link_late_pkg::open = edges == 0;
  end

  always @(negedge rst_core_n) begin
    if (edges > 0 && scan_mode !== 1'b1) begin
      link_late_pkg::open <= 1'b1;
      left = edges;
    end
  end

  always @(posedge clk_reg) begin
    if (edges > 0 && link_late_pkg::open && rst_core_n === 1'b1) begin
      left--;
      if (left <= 0)
        link_late_pkg::open <= 1'b0;
    end
  end

endmodule

bind reg_port link_late_window u_link_late_window (
  .clk_reg   (clk_reg),
  .rst_core_n(rst_core_n),
  .scan_mode (scan_mode)
);
