# ---------------------------------------------------------------------------
# sample_delta.awk  Latency change between two runs, phase by phase
# ---------------------------------------------------------------------------
# awk -f tests/latency/sample_delta.awk OLD.log NEW.log

FNR == 1 {
    run++
}

/^latency_sample:/ {
    key = $2 " " $4
    if (run == 1) {
        old[key] = $9 " " $13 " " $15 " " $17
        next
    }
    if (!(key in old)) {
        print "sample_delta: " key " missing from the first run"
        missing++
        next
    }
    split(old[key], before, " ")
    change = sprintf("%-9s first beat %+d, last beat %+d, record %+d, arrival %+d cycles",
                     $2, $9 - before[1], $13 - before[2], $15 - before[3], $17 - before[4])
    count[change]++
}

END {
    for (change in count) {
        print "sample_delta: " change " (" count[change] " REPORTs)"
    }
    exit missing > 0
}
