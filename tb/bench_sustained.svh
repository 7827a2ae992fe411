// ============================================================================
// bench_sustained.svh
// Sustained run at full rate on preloaded state
// ============================================================================

    // ========================================================================
    // sustained
    // ========================================================================

    // The workload case's state, with its two queued entries made open at
    // index 15, so that they are queued at the first tick and decoded after
    // it. Three frames of samples keep the stream at full rate. The measured
    // window opens shortly before the first tick and lasts two frame
    // periods. Each period holds a frame's samples and the sweep and FFT of
    // the frame before, and the first also the detection pass and both
    // packets.
    task automatic run_sustained();
        bit          loaded;
        logic [31:0] latency;
        realtime     window_start;
        realtime     window_end;
        string       what;

        what = "sustained";
        load_case("workload", loaded);
        if (!loaded) begin
            return;
        end
        for (int e = 0; e < 32; e++) begin
            if (pre_table[4 * e][2:0] == ST_QUEUED) begin
                check(pre_table[4 * e][7:4] == 4'd15, $sformatf("bench: queued entry %0d of the case is not at index 15", e));
                pre_table[4 * e][2:0] = ST_OPEN;
            end
        end

        // the third frame repeats the first
        for (int s = 0; s < 512; s++) begin
            stimulus[1024 + s] = stimulus[s];
        end

        reset_block();
        read_entries();
        preload(PRE_ALL);
        write_settings(case_config[1], case_config[2], case_config[3], case_config[0]);
        ready_mode      = READY_HIGH;
        adc_constant_on = 1'b0;
        start_run(case_config[6], 3 * 512);

        // The first tick comes a few cycles before run_start_cycle +
        // FRAME_CYCLES, since RUN is set before the APB transfer ends.
        wait_core_until(run_start_cycle + FRAME_CYCLES - 100);
        check(stream_beats.size() == 0, "sustained: a packet left before the first tick");
        window_start = $realtime;
        wait_core(2 * FRAME_CYCLES);
        window_end = $realtime;
        $display("FIGURE sustained_start_ns %0.1f", window_start);
        $display("FIGURE sustained_end_ns %0.1f", window_end);
        check(stream_beats.size() == exp_beats.size(),
              $sformatf("sustained: %0d of %0d beats left within the window", stream_beats.size(), exp_beats.size()));
        expect_read(REG_STATUS, 32'h0, 32'h0000_000F, "sustained: STATUS at the end of the window");
        expect_read(REG_DETECT_COUNT, case_config[7], 32'hFFFF_FFFF, "sustained: DETECT_COUNT at the end of the window");

        finish_frames(3, what);
        compare_packets(what);
        okay_read(REG_LATENCY, latency);
        check(latency[31:16] != 16'h0 && latency[31:16] < FRAME_CYCLES,
              $sformatf("sustained: LATENCY[31:16] = %0d", latency[31:16]));
        $display("FIGURE sustained_frame_cycles %0d", latency[31:16]);
    endtask
