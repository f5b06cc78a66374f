#!/usr/bin/env python3
# ==============================================================
# split_load.py
# Configuration unit with the reciprocal loaded late
# ==============================================================

import sys
from pathlib import Path

# The whole set is taken as the request is first seen, while RD still
# waits for the divider
GOOD = """\
    end else if (cfg_load) begin
      {act_enable_q, act_len_q, act_wstart_q, act_wlen_q, act_thresh_q, act_uw_q} <= hold_q;
      act_recip_q <= recip;
    end
"""

BROKEN = """\
    end else begin
      if (cfg_start) begin
        {act_enable_q, act_len_q, act_wstart_q, act_wlen_q, act_thresh_q, act_uw_q} <= cfg_committed;
      end
      if (cfg_load) begin
        act_recip_q <= recip;
      end
    end
"""

if len(sys.argv) != 3:
    sys.exit("usage: split_load.py SOURCE COPY")

source = Path(sys.argv[1]).read_text()
if source.count(GOOD) != 1:
    sys.exit(f"split_load.py: the active-set load of {sys.argv[1]} was not found once")

copy = Path(sys.argv[2])
copy.parent.mkdir(parents=True, exist_ok=True)
copy.write_text(source.replace(GOOD, BROKEN))
print(f"split_load.py: {copy} loads L at the request and RD when the divider is done")
