#!/usr/bin/env python3
import sys
from pathlib import Path

# Each planted fault takes one register out of its vote in a copy of the RTL.
PLANTS = {
    # The command reader copies compute their next state from their own register alone, so an upset
    # copy is never outvoted and keeps its wrong state while the unit's output voter hides it.
    "cmd_novote": ("link/link_cmd_ctl.sv",
                   ".a(state_q), .b(state_other0), .c(state_other1), .y(state_vote)",
                   ".a(state_q), .b(state_q), .c(state_q), .y(state_vote)"),
    # The unit top takes the reader's state from copy A alone instead of voting the three.
    "cmd_onecopy": ("link/link_cmd.sv",
                    "vote_state (.a(state_a), .b(state_b), .c(state_c), .y(voted))",
                    "vote_state (.a(state_a), .b(state_a), .c(state_a), .y(voted))"),
    # The registers that carry a single upset to flash or to the register file unseen, each read from
    # one of its three registers instead of their vote.
    "port_single": ("parity/stripe_engine.sv",
                    ".d(port_next), .q(port)\n  );",
                    ".d(port_next), .q()\n  );\n\n  assign port = port_held.value_a;"),
    "lost_single": ("parity/stripe_engine.sv",
                    ".q(done_lost)\n  );",
                    ".q()\n  );\n\n  assign done_lost = lost_held.value_a;"),
    # Counter 49 counts every clock in which a channel's corrected-ring flag is set, as before it was
    # counted per done report.
    "count_every_clock": ("top/hr_core.sv",
                          "count_inc[49]    = ch_ring_single & ch_done_valid;",
                          "count_inc[49]    = ch_ring_single;"),
    "request_single": ("regs/regs_top.sv",
                       ".d(taken_request), .q(request)\n  );",
                       ".d(taken_request), .q()\n  );\n\n  assign request = request_held.value_a;"),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in PLANTS:
        print(f"usage: plant.py {'|'.join(PLANTS)} RTL_DIR", file=sys.stderr)
        return 2
    name, root = sys.argv[1], Path(sys.argv[2])
    relative, old, new = PLANTS[name]
    path = root / relative
    text = path.read_text()
    if text.count(old) != 1:
        print(f"plant {name}: the line to change is not found exactly once in {relative}", file=sys.stderr)
        return 1
    path.write_text(text.replace(old, new))
    print(f"plant {name}: {relative} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
