package macro_fault_pkg;

  localparam int FAULT_SLOTS = 4;

  // STUCK DATA BITS
  // A slot names a macro instance by the tail of its path, whole names between dots.
  string slot0_instance = "";  // empty for a free slot
  string slot1_instance = "";
  string slot2_instance = "";
  string slot3_instance = "";
  int    slot0_bit = -1;
  int    slot1_bit = -1;
  int    slot2_bit = -1;
  int    slot3_bit = -1;
  bit    slot0_value;
  bit    slot1_value;
  bit    slot2_value;
  bit    slot3_value;
  int    slot0_matches;        // model instances holding the slot
  int    slot1_matches;
  int    slot2_matches;
  int    slot3_matches;
  int    fault_version;        // every model rescans on a change

  // SLOT READS
  function automatic string fault_instance(int slot);
    case (slot)
      0:       return slot0_instance;
      1:       return slot1_instance;
      2:       return slot2_instance;
      3:       return slot3_instance;
      default: return "";
    endcase
  endfunction

  function automatic int fault_bit(int slot);
    case (slot)
      0:       return slot0_bit;
      1:       return slot1_bit;
      2:       return slot2_bit;
      3:       return slot3_bit;
      default: return -1;
    endcase
  endfunction

  function automatic bit fault_value(int slot);
    case (slot)
      0:       return slot0_value;
      1:       return slot1_value;
      2:       return slot2_value;
      3:       return slot3_value;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int fault_matches(int slot);
    case (slot)
      0:       return slot0_matches;
      1:       return slot1_matches;
      2:       return slot2_matches;
      3:       return slot3_matches;
      default: return 0;
    endcase
  endfunction

  // BENCH SIDE
  function automatic void set_fault(int slot, string tail, int bit_index, bit value);
    write_slot(slot, tail, bit_index, value);
    publish();
  endfunction

  function automatic void clear_faults();
    for (int slot = 0; slot < FAULT_SLOTS; slot++)
      write_slot(slot, "", -1, 1'b0);
    publish();
  endfunction

  function automatic void write_slot(int slot, string tail, int bit_index, bit value);
    case (slot)
      0: begin
        slot0_instance = tail;
        slot0_bit = bit_index;
        slot0_value = value;
      end
      1: begin
        slot1_instance = tail;
        slot1_bit = bit_index;
        slot1_value = value;
      end
      2: begin
        slot2_instance = tail;
        slot2_bit = bit_index;
        slot2_value = value;
      end
      3: begin
        slot3_instance = tail;
        slot3_bit = bit_index;
        slot3_value = value;
      end
      default: $fatal(1, "macro fault slot %0d out of range", slot);
    endcase
  endfunction

  // The counts restart here and the models add themselves again on the version change.
  function automatic void publish();
    slot0_matches = 0;
    slot1_matches = 0;
    slot2_matches = 0;
    slot3_matches = 0;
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

  // Names are compared from the end, one between dots at a time. A flattened netlist
  // can carry a name with a "u_" put in front of it, which also matches.
  function automatic bit path_matches(string path, string tail);
    string plain;
    string path_name;
    string tail_name;
    int    path_end;
    int    tail_end;
    int    path_start;
    int    tail_start;
    if (tail.len() == 0)
      return 1'b0;
    plain = plain_path(path);
    path_end = plain.len();
    tail_end = tail.len();
    while (tail_end > 0) begin
      if (path_end <= 0)
        return 1'b0;
      tail_start = name_start(tail, tail_end);
      path_start = name_start(plain, path_end);
      tail_name = tail.substr(tail_start, tail_end - 1);
      path_name = plain.substr(path_start, path_end - 1);
      if (path_name != tail_name && path_name != {"u_", tail_name})
        return 1'b0;
      tail_end = tail_start - 1;
      path_end = path_start - 1;
    end
    return 1'b1;
  endfunction

  // First character of the last name before stop, with dots inside brackets skipped.
  function automatic int name_start(string path, int stop);
    int depth;
    depth = 0;
    for (int i = stop - 1; i >= 0; i--) begin
      if (path[i] == "]")
        depth++;
      else if (path[i] == "[")
        depth--;
      else if (path[i] == "." && depth == 0)
        return i + 1;
    end
    return 0;
  endfunction

  // Returns the stuck bit for a model of the given width, or -1, and counts the match.
  function automatic int claim(int slot, string path, int width);
    int bit_index;
    bit_index = fault_bit(slot);
    if (!path_matches(path, fault_instance(slot)))
      return -1;
    if (bit_index < 0 || bit_index >= width)
      return -1;
    case (slot)
      0: slot0_matches++;
      1: slot1_matches++;
      2: slot2_matches++;
      default: slot3_matches++;
    endcase
    return bit_index;
  endfunction

endpackage
