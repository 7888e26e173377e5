-- Two-rotator situations

cover "bank row written between two reads of the same bank of a token"
  wr_pending
  & read_bank_now() != slot_of(wr_layer, wr_index) % BANKS
  & !slot_unread(slot_of(wr_layer, wr_index))
  & exists k: gather_index_t do
      k < gather_count & gathers[k].count > 0
      & gathers[k].age > ISSUE & gathers[k].age < read_age(gathers[k].count - 1, ROWS - 1)
      & (gathers[k].age - ISSUE) % TOKEN_CYCLES < ROW_CYCLES * (ROWS - 1)
      & (gathers[k].age - ISSUE) % ROW_CYCLES != 0
      & slot_of(gathers[k].layer, (gathers[k].oldest + (gathers[k].age - ISSUE) / TOKEN_CYCLES) % LENGTH) % BANKS
        = slot_of(wr_layer, wr_index) % BANKS
    end;
