// Stuck-bit fault that the bench places in one memory model at a time.
package memory_fault_pkg;

  string names[$];                        // every memory model, in elaboration order
  int    target = -1;                     // index into names, -1 for no fault
  int    address = 0;
  int    position = 0;                    // bit of the word
  bit    value = 1'b0;                    // level at which the bit is stuck
  int    hits = 0;                        // reads of the faulty word since the fault was placed

  // The sign-off gate simulation names every macro instance of a netlist \u_ and its netlist name, so a
  // level u_u_state_mem is taken as u_state_mem. Escapes and their spaces are dropped.
  function automatic string plain_name(string path);
    string name = "";
    string level = "";
    for (int index = 0; index <= path.len(); index++) begin
      if (index == path.len() || path[index] == ".") begin
        if (level.len() > 4 && level.substr(0, 3) == "u_u_") level = level.substr(2, level.len() - 1);
        name = (name.len() == 0) ? level : {name, ".", level};
        level = "";
      end else if (path[index] != "\\" && path[index] != " ") begin
        level = {level, path.substr(index, index)};
      end
    end
    return name;
  endfunction

  function automatic int enrol(string path);
    names.push_back(plain_name(path));
    return names.size() - 1;
  endfunction

  // Returns the index of the one model whose name ends in .suffix, -1 for none and -2 for several.
  function automatic int find(string suffix);
    int found = -1;
    string tail = {".", suffix};
    foreach (names[index]) begin
      string name = names[index];
      if (name.len() >= tail.len() && name.substr(name.len() - tail.len(), name.len() - 1) == tail) begin
        found = (found == -1) ? index : -2;
      end
    end
    return found;
  endfunction

  function automatic void place(int memory, int word, int bit_index, bit level);
    target = memory;
    address = word;
    position = bit_index;
    value = level;
    hits = 0;
  endfunction

  function automatic void remove();
    target = -1;
  endfunction

endpackage
