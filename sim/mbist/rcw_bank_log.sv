package rcw_bank_log;

  localparam int MAX_BANKS = 64;

  int      banks;
  string   name [MAX_BANKS];
  int      writes [MAX_BANKS];
  int      reads [MAX_BANKS];
  realtime first_access [MAX_BANKS];
  int      rule_errors [MAX_BANKS];

  function automatic int enroll(string path);
    int index;

    index = banks;
    banks++;
    name[index] = path;
    writes[index] = 0;
    reads[index] = 0;
    first_access[index] = -1.0;
    rule_errors[index] = 0;
    return index;
  endfunction

endpackage
