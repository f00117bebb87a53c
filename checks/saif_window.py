import re
import sys

# Verilator opens the file when the window starts, but writes the whole run
# as its duration and counts the time before the window as T0. The window
# length becomes the duration here, and that time is taken off T0.
source, target, from_ps, to_ps = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
duration_pattern = re.compile(r"\(DURATION (\d+)\)")
zero_pattern = re.compile(r"\(T0 (\d+)\)")

with open(source) as reader, open(target, "w") as writer:
    seen_duration = False
    for line in reader:
        match = duration_pattern.search(line)
        if match:
            if int(match.group(1)) != to_ps:
                sys.exit(f"ACTIVITY FAIL {source} lasts {match.group(1)} ps, not to {to_ps} ps")
            line = line.replace(match.group(0), f"(DURATION {to_ps - from_ps})")
            seen_duration = True
        match = zero_pattern.search(line)
        if match:
            low = int(match.group(1)) - from_ps
            if low < 0:
                sys.exit(f"ACTIVITY FAIL {source} has less low time than the time before the window: {line.strip()}")
            line = line.replace(match.group(0), f"(T0 {low})")
        writer.write(line)
    if not seen_duration:
        sys.exit(f"ACTIVITY FAIL {source} has no duration")
