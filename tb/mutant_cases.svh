    // Error capture in each owed slot
    // The master keeps the address of each write owed a response in a ring of 16 slots, so the
    // first failed write of 16 rounds is placed one write later in the ring each time. Random
    // error rounds leave some slots uncaptured in most draws.
    task automatic owed_slot_rounds();
        longint target;
        apply_profile(port_profile("always_ready", 100, 100, 4'b1111, 4'b1111, 0, 1, RANDOM_DELAY_MAX, 0));
        for (int slot = 0; slot < 16; slot++) begin
            target = u_fabric.write_count + 4;
            target += (slot - target % 16 + 16) % 16;
            u_fabric.error_write = target;
            u_fabric.error_resp = 2'b10 + slot % 2;
            error_round(0, int'(target - u_fabric.write_count + 1));
            if (port_traffic_over())
                fail($sformatf("frames ran out after %0d of 16 owed slots", slot));
        end
        u_fabric.error_write = -1;
        u_fabric.error_resp = 2'b10;
    endtask
