
  // PROOF
  // The group gates' enables as the port registers decode them.
  logic [GROUPS-1:0] decoded;

  always_comb begin
    decoded = '0;
    for (int s = 0; s < SRAMS; s++) begin
      if (port_valid && port_bank == 3'(bank_of(s))) begin
        decoded[group_of(s)] = 1'b1;
      end
    end
    assert (group_enable == decoded);
  end

