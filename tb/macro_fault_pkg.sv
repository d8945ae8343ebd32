package macro_fault_pkg;

  localparam int FAULT_SLOTS = 4;

  // STUCK DATA BITS
  // A slot names a macro instance by the tail of its path, whole names between dots.
  string fault_instance [FAULT_SLOTS];  // empty for a free slot
  int    fault_bit      [FAULT_SLOTS];
  bit    fault_value    [FAULT_SLOTS];
  int    fault_matches  [FAULT_SLOTS];  // model instances holding the slot
  int    fault_version;                 // every model rescans on a change

  // BENCH SIDE
  function automatic void set_fault(int slot, string tail, int bit_index, bit value);
    fault_instance[slot] = tail;
    fault_bit[slot] = bit_index;
    fault_value[slot] = value;
    publish();
  endfunction

  function automatic void clear_faults();
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      fault_instance[slot] = "";
      fault_bit[slot] = -1;
    end
    publish();
  endfunction

  // The counts restart here and the models add themselves again on the version change.
  function automatic void publish();
    for (int slot = 0; slot < FAULT_SLOTS; slot++)
      fault_matches[slot] = 0;
    fault_version++;
  endfunction

  // MODEL SIDE
  // Backslashes and spaces are dropped so escaped netlist names match as well.
  function automatic string plain_path(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ")
        result = {result, path.substr(i, i)};
    end
    return result;
  endfunction

  function automatic bit path_matches(string path, string tail);
    string plain;
    int    start;
    plain = plain_path(path);
    start = plain.len() - tail.len();
    if (tail.len() == 0 || start < 0)
      return 1'b0;
    if (plain.substr(start, plain.len() - 1) != tail)
      return 1'b0;
    return start == 0 || plain[start - 1] == ".";
  endfunction

  // Returns the stuck bit for a model of the given width, or -1, and counts the match.
  function automatic int claim(int slot, string path, int width);
    if (!path_matches(path, fault_instance[slot]))
      return -1;
    if (fault_bit[slot] < 0 || fault_bit[slot] >= width)
      return -1;
    fault_matches[slot]++;
    return fault_bit[slot];
  endfunction

endpackage
