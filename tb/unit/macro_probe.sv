// Record of the SRAM macros and P banks of a simulation, filled by probes bound into them.
package macro_probe_pkg;

  // MACROS
  string macro_kind [$];
  string macro_path [$];

  // BANKS
  int     word_limit = 256;
  int     bank_words [$];
  string  bank_path [$];
  longint bank_reads [$];
  longint bank_writes [$];
  int     bank_top_read [$];
  int     bank_top_write [$];
  int     address_errors = 0;

  // Path of the instance that a probe is bound into.
  function automatic string parent(input string path);
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == ".") begin
        return path.substr(0, i - 1);
      end
    end
    return path;
  endfunction

  // Kinds of the macros below one instance, separated by spaces.
  function automatic string macros_below(input string path, output int count);
    string kinds;
    kinds = "";
    count = 0;
    foreach (macro_path[m]) begin
      if (macro_path[m].len() > path.len() && macro_path[m].substr(0, path.len()) == {path, "."}) begin
        kinds = (count == 0) ? macro_kind[m] : {kinds, " ", macro_kind[m]};
        count++;
      end
    end
    return kinds;
  endfunction

endpackage

module macro_probe #(
  parameter string KIND = ""
) ();

  initial begin
    macro_probe_pkg::macro_kind.push_back(KIND);
    macro_probe_pkg::macro_path.push_back(macro_probe_pkg::parent($sformatf("%m")));
  end

endmodule
