        // register file across resets: run at the end of test=apb_reset under +reset_checks
        task checks_reset();
            real phases [4] = '{0.001, 0.24 * pclk_period, 0.52 * pclk_period, 0.86 * pclk_period};
            int  refused = 0;
            int  taken = 0;

            clear_table();
            set_traffic(100, 100);
            foreach (phases[p])
                for (int setup = 1; setup <= 8; setup++)
                    write_on_reset_edge(setup, phases[p], 1'b0, refused, taken);
            for (int p = 0; p < 4; p += 3)
                for (int setup = 1; setup <= 4; setup++)
                    write_on_reset_edge(setup, phases[p], 1'b1, refused, taken);
            $display("note: %0d writes around presetn refused, %0d taken", refused, taken);

            abort_after_apb_reset();
            reset_after_command_end(1'b1);
            reset_after_command_end(1'b0);
            check_registers();
        endtask

        // CMD_BUSY and CORE_RESET low after a reset of either side
        task wait_apb_known(output bit [31:0] status);
            bit err;
            int polls = 0;
            do begin
                read_reg(ADDR_STATUS, status, err);
                polls++;
                if (polls > 400) begin
                    fail($sformatf("STATUS still reads %h after %0d polls", status, polls));
                    return;
                end
            end while (err || status[9:8] !== 2'b00);
        endtask

        // writes on the edges of presetn

        // Edge 0 is the pclk edge before presetn falls, and presetn rises the same time after edge
        // 4, so the synchronized reset acts on edges 3 to 6. Where it completes in time, an
        // OCCUPANCY read goes just ahead of the write.
        task write_on_reset_edge(int setup, real phase, bit to_command, inout int refused,
                                 inout int taken);
            int        index = rand_below(9);
            bit [11:0] address = ADDR_MASK0 + 12'(4 * index);
            bit [31:0] old_value;
            bit [31:0] value;
            bit [31:0] expected;
            bit [31:0] data;
            bit [31:0] status;
            bit        err;
            bit        read_err;
            int        seen_edge = -1;
            realtime   edge_zero;
            longint    ready_low;
            string     name;

            wait_idle();
            wait_apb_known(status);
            wait_pclk(24);
            if (!to_command) begin
                write_mask(index, rand32(), 4'hF, EXPECT_OK);
                check_read(address, masks[index], '1, EXPECT_OK, $sformatf("MASK%0d before presetn", index));
            end
            old_value  = masks[index];
            value      = rand32();
            value[7:0] = old_value[7:0] ^ 8'hA5;
            name       = $sformatf("%s set up on pclk edge %0d with presetn falling %0.3f ns after edge 0",
                                   to_command ? "COMMAND write" : $sformatf("MASK%0d write", index),
                                   setup, phase);
            ready_low  = ready_low_total;

            @(posedge pclk);
            edge_zero = $realtime + 2 * pclk_period;
            fork
                begin
                    wait_pclk(2);
                    #(phase);
                    presetn = 1'b0;
                    wait_pclk(4);
                    #(phase);
                    presetn = 1'b1;
                end
                begin
                    wait_pclk(setup - 1);
                    if (setup <= 4)
                        read_reg(ADDR_OCCUPANCY, data, read_err);
                    else
                        wait_pclk(2);
                    fork
                        if (to_command)
                            command(CODE_RELINK, EXPECT_EITHER, err);
                        else
                            write_reg(address, value, 4'b0001, EXPECT_EITHER, name, err);
                        begin
                            wait (apb_phase == APB_SETUP);
                            @(posedge pclk);
                            seen_edge = int'(($realtime - edge_zero) / pclk_period);
                        end
                    join
                end
            join
            if (seen_edge != setup) begin
                fail($sformatf("%s sampled on edge %0d", name, seen_edge));
                return;
            end
            if (err)
                refused++;
            else
                taken++;

            // response and effect agree
            if (to_command) begin
                if (err) begin
                    for (int i = 0; i < 300 && ready_low_total == ready_low; i++)
                        @(posedge clk);
                    if (ready_low_total != ready_low)
                        fail($sformatf("%s completed with pslverr, yet s_tuple_tready fell for %0d cycles",
                                       name, ready_low_total - ready_low));
                end
                wait_idle();
                wait_apb_known(status);
                wait_pclk(24);
                check_read(ADDR_PASS_COUNT, {16'd0, model.pass_count}, '1, EXPECT_OK,
                           $sformatf("PASS_COUNT after the %s", name));
                return;
            end

            wait_apb_known(status);
            expected = err ? old_value : strobe_merge(old_value, value, 4'b0001);
            read_reg(address, data, read_err);
            if (read_err || data !== expected)
                fail($sformatf("%s completed with pslverr %b, then MASK%0d reads %h, expected %h",
                               name, err, index, data, expected));
            masks[index] = data;
            check_masks();
        endtask

        // rst_n after presetn in a command

        task fill_for_pass();
            clear_table();
            set_traffic(100, 100);
            repeat (1500)
                push_build(fresh_key());
            wait_idle();
        endtask

        // presetn 50 ns into a RELINK, then rst_n while its pass runs
        task abort_after_apb_reset();
            bit [31:0] status;
            bit        err;

            fill_for_pass();
            command(CODE_RELINK, EXPECT_OK, err);
            if (err)
                return;
            #(10 * pclk_period);
            pulse_apb_reset(4 * pclk_period);
            #(32 * pclk_period);
            read_reg(ADDR_STATUS, status, err);
            if (err || status[8] !== 1'b1 || status[1:0] !== STATE_RELINKING) begin
                fail($sformatf("STATUS %h with pslverr %b 160 ns after presetn in a RELINK, expected CMD_BUSY and STATE 2",
                               status, err));
                return;
            end
            pulse_core_reset(core_reset_minimum());
            wait_apb_known(status);
            if (status[10] !== 1'b1)
                fail($sformatf("STATUS %h after rst_n in a RELINK pass that presetn interrupted, expected CMD_ABORTED",
                               status));
            aborted_expected = status[10];
            aborted_known    = 1'b1;
            recover_core();
        endtask

        // rst_n 100 pclk cycles after a RELINK ended, with or without presetn in it
        task reset_after_command_end(bit apb_reset_first);
            bit [31:0] status;
            bit        err;
            realtime   due;
            string     name = "a RELINK ended";

            fill_for_pass();
            command(CODE_RELINK, EXPECT_OK, err);
            if (err)
                return;
            // after presetn the first copy can still show the pass, so no first-read check
            if (apb_reset_first) begin
                name = "a RELINK with presetn in it ended";
                #(10 * pclk_period);
                pulse_apb_reset(4 * pclk_period);
                wait_apb_known(status);
                wait_idle();
            end else begin
                wait_command_done();
            end
            due = cmd_done_time + 100 * pclk_period;
            if (due > $realtime)
                #(due - $realtime);
            pulse_core_reset(core_reset_minimum());
            wait_apb_known(status);
            if (status[10] !== 1'b0)
                fail($sformatf("STATUS %h after rst_n 100 pclk cycles after %s, expected CMD_ABORTED 0",
                               status, name));
            aborted_expected = status[10];
            aborted_known    = 1'b1;
            recover_core();
        endtask

        // probes behind an overflow chain: run at the end of test=overflow under
        // +overflow_probe_cycles

        // MASKi = 1 << i puts every key below in bucket 77: a block of two, then late inserts
        task overflow_probe_cycles();
            bit [31:0] m [9];
            bit [31:0] keys [5] = '{32'h0000_024D, 32'h0000_044D, 32'h0000_144D, 32'h0000_164D,
                                    32'h0000_184D};
            int        short_chain;
            int        long_chain;

            wait_idle();
            for (int i = 0; i < 9; i++)
                m[i] = 32'd1 << i;
            program_masks(m);
            clear_table();
            set_traffic(100, 100);
            foreach (keys[i])
                key_used[keys[i]] = 1'b1;

            push_build(keys[0]);
            push_build(keys[1]);
            wait_idle();
            relink_table();
            push_build(keys[2]);
            wait_idle();
            probe_run(keys[0], 1, short_chain);
            push_build(keys[3]);
            push_build(keys[4]);
            wait_idle();
            probe_run(keys[0], 3, long_chain);
            check_registers();

            $display("FIGURE overflow_probe_cycles %0d", long_chain);
            $display("note: 40 probes with one match each in a block of 2 entries: %0d cycles behind an overflow chain of 1, %0d behind 3",
                     short_chain, long_chain);
            if (short_chain > 40)
                fail($sformatf("40 probes behind an overflow chain of 1 entry accepted over %0d cycles, limit 40",
                               short_chain));
            if (long_chain > 40)
                fail($sformatf("40 probes behind an overflow chain of 3 entries accepted over %0d cycles, limit 40",
                               long_chain));
        endtask

        // 40 probes of one key back to back; cycles from the first acceptance to the last
        task probe_run(bit [31:0] key, int chain, output int cycles);
            bit [8:0] bucket = model.bucket_of(key);
            cycles = 0;
            if (bucket != 9'd77 || model.block_size(bucket) != 2 || model.overflow_size(bucket) != chain) begin
                fail($sformatf("bucket %0d holds %0d block and %0d overflow entries, expected 77 with 2 and %0d",
                               bucket, model.block_size(bucket), model.overflow_size(bucket), chain));
                return;
            end
            wait_idle();
            accept_log.delete();
            log_accepts = 1'b1;
            repeat (40)
                push_probe(key);
            wait_idle();
            log_accepts = 1'b0;
            if (accept_log.size() != 40) begin
                fail($sformatf("%0d of 40 probes accepted", accept_log.size()));
                return;
            end
            cycles = int'(accept_log[$].cycle - accept_log[0].cycle + 1);
        endtask
