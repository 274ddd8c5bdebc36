// CHECK BOOKKEEPING
int failures = 0;
int group_failures [string];
string group_names [$];

function automatic void open_group(string name);
    if (!group_failures.exists(name)) begin
        group_failures[name] = 0;
        group_names.push_back(name);
    end
endfunction

function automatic void fail(string group, string message);
    open_group(group);
    group_failures[group] = group_failures[group] + 1;
    failures++;
    if (failures <= 40) begin
        $display("FAIL %0.3f ns [%s] %s", $realtime, group, message);
    end
endfunction

function automatic void finish_bench();
    foreach (group_names[i]) begin
        if (group_failures[group_names[i]] == 0) begin
            $display("CHECK %s ok", group_names[i]);
        end else begin
            $display("CHECK %s failed (%0d)", group_names[i], group_failures[group_names[i]]);
        end
    end
    if (failures == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL (%0d failures)", failures);
    end
    $finish;
endfunction
