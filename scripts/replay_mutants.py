#!/usr/bin/env python3
# Mutants of the replay and hold logic

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
import time

# Each mutant is one edit of one file: the text to find, which must occur
# exactly once, and the text that replaces it. A mutant that no run can catch
# carries the reason in "equivalent".
MUTANTS = [
    # speculative register and spec_busy
    {
        "name": "spec_outcome_any_replay",
        "file": "rtl/rtp_defer.sv",
        "find": "assign spec_outcome = oc_valid && oc_replay && oc_spec;",
        "replace": "assign spec_outcome = oc_valid && oc_replay;",
    },
    {
        "name": "spec_busy_never_set",
        "file": "rtl/rtp_defer.sv",
        "find": "          spec_busy[s] <= 1'b1;",
        "replace": "          spec_busy[s] <= 1'b0;",
    },
    {
        "name": "token_ready_while_busy",
        "file": "rtl/rtp_defer.sv",
        "find": "token_ready[k] = token_active[k] && wait_valid[token_slot[k]] && !spec_busy[token_slot[k]];",
        "replace": "token_ready[k] = token_active[k] && wait_valid[token_slot[k]];",
    },

    # scanner's choice between stream wake and speculative replay
    {
        "name": "launch_spec_after_stream",
        "file": "rtl/rtp_defer.sv",
        "find": "assign launch_spec = spec_valid && (!stream_want || spec_turn);",
        "replace": "assign launch_spec = spec_valid && !stream_want;",
    },
    {
        "name": "launch_spec_before_stream",
        "file": "rtl/rtp_defer.sv",
        "find": "assign launch_spec = spec_valid && (!stream_want || spec_turn);",
        "replace": "assign launch_spec = spec_valid;",
    },
    {
        "name": "spec_turn_inverted",
        "file": "rtl/rtp_defer.sv",
        "find": "spec_turn <= !launch_spec;",
        "replace": "spec_turn <= launch_spec;",
    },
    {
        "name": "scan_shared_no_lone_head",
        "file": "rtl/rtp_defer.sv",
        "find": "|| ((scan_kind == WAKE_NOW) && !next_valid[scan_slot]);",
        "replace": ";",
    },
    {
        "name": "scan_shared_head_with_entries",
        "file": "rtl/rtp_defer.sv",
        "find": "|| ((scan_kind == WAKE_NOW) && !next_valid[scan_slot]);",
        "replace": "|| ((scan_kind == WAKE_NOW) && next_valid[scan_slot]);",
    },
    {
        "name": "scan_live_while_busy",
        "file": "rtl/rtp_defer.sv",
        "find": "assign scan_live = scan_valid_q && wait_valid[scan_slot] && !spec_busy[scan_slot]",
        "replace": "assign scan_live = scan_valid_q && wait_valid[scan_slot]",
    },
    {
        "name": "scan_live_held_head",
        "file": "rtl/rtp_defer.sv",
        "find": "\n                     && !(token_active[TOKEN_SHARED] && (token_slot[TOKEN_SHARED] == scan_slot));",
        "replace": ";",
    },

    # spec_soft and the miss counts
    {
        "name": "spec_soft_no_order_miss",
        "file": "rtl/rtp_defer.sv",
        "find": "|| (oc_wake == WAKE_TAG) || (oc_wake == WAKE_NOW));",
        "replace": "|| (oc_wake == WAKE_TAG));",
    },
    {
        "name": "spec_soft_no_tag_miss",
        "file": "rtl/rtp_defer.sv",
        "find": "|| (oc_wake == WAKE_TAG) || (oc_wake == WAKE_NOW));",
        "replace": "|| (oc_wake == WAKE_NOW));",
    },
    {
        "name": "spec_soft_on_grant",
        "file": "rtl/rtp_defer.sv",
        "find": "assign spec_soft = spec_outcome && !oc_grant && ",
        "replace": "assign spec_soft = spec_outcome && ",
    },
    {
        "name": "miss_hold_two",
        "file": "rtl/rtp_defer.sv",
        "find": "localparam int MISS_HOLD = 3;",
        "replace": "localparam int MISS_HOLD = 2;",
    },
    {
        "name": "miss_full_never",
        "file": "rtl/rtp_defer.sv",
        "find": "assign wait_miss_full[s] = (miss_q >= 2'(MISS_HOLD));",
        "replace": "assign wait_miss_full[s] = (miss_q > 2'(MISS_HOLD));",
    },
    {
        "name": "miss_count_wraps",
        "file": "rtl/rtp_defer.sv",
        "find": "(oc_slot == 7'(s)) && (miss_q != '1)) begin",
        "replace": "(oc_slot == 7'(s))) begin",
    },
    {
        "name": "miss_count_kept_by_new_record",
        "file": "rtl/rtp_defer.sv",
        "find": "      if (rst_q || write_hit) begin\n        miss_q <= '0;",
        "replace": "      if (rst_q) begin\n        miss_q <= '0;",
    },

    # hold pointer and hold take
    {
        "name": "hold_ptr_stuck",
        "file": "rtl/rtp_defer.sv",
        "find": "hold_ptr <= hold_ptr + 7'd1;",
        "replace": "hold_ptr <= hold_ptr;",
    },
    {
        "name": "hold_ptr_runs_during_hold",
        "file": "rtl/rtp_defer.sv",
        "find": "    end else if (!token_active[TOKEN_SHARED] && !hold_wait) begin\n      hold_ptr <= hold_ptr + 7'd1;",
        "replace": "    end else begin\n      hold_ptr <= hold_ptr + 7'd1;",
    },
    {
        "name": "hold_take_beside_outcome",
        "file": "rtl/rtp_defer.sv",
        "find": "&& wait_miss_full[hold_ptr] && !hold_wait\n",
        "replace": "&& wait_miss_full[hold_ptr]\n",
    },

    # token_strict and token_amount
    {
        "name": "strict_never",
        "file": "rtl/rtp_defer.sv",
        "find": "token_strict[k] = (token_missed[k] == 2'd2);",
        "replace": "token_strict[k] = 1'b0;",
    },
    {
        "name": "strict_after_three",
        "file": "rtl/rtp_defer.sv",
        "find": "token_strict[k] = (token_missed[k] == 2'd2);",
        "replace": "token_strict[k] = (token_missed[k] == 2'd3);",
    },
    {
        "name": "strict_after_one",
        "file": "rtl/rtp_defer.sv",
        "find": "token_strict[k] = (token_missed[k] == 2'd2);",
        "replace": "token_strict[k] = (token_missed[k] == 2'd1);",
    },
    {
        "name": "blk_credit_strict_only",
        "file": "rtl/rtp_defer.sv",
        "find": "(spec_busy[token_slot[TOKEN_SHARED]] || token_strict[TOKEN_SHARED]);",
        "replace": "token_strict[TOKEN_SHARED];",
    },
    {
        "name": "blk_tag_off",
        "file": "rtl/rtp_defer.sv",
        "find": "assign blk_tag = blk_credit;",
        "replace": "assign blk_tag = 1'b0;",
    },
    {
        "name": "amount_kept_at_largest",
        "file": "rtl/rtp_defer.sv",
        "find": "token_amount[k] <= 13'(oc_count);",
        "replace": "token_amount[k] <= 13'(MAX_PART);",
    },
    {
        "name": "amount_zeroed_after_tag_miss",
        "file": "rtl/rtp_defer.sv",
        "find": "          token_amount[k] <= 13'(oc_count);\n        end\n",
        "replace": "          token_amount[k] <= 13'(oc_count);\n        end else if (oc_wake == WAKE_TAG) begin\n"
                   "          token_amount[k] <= '0;\n        end\n",
    },
    {
        "name": "hold_ends_at_miss",
        "file": "rtl/rtp_defer.sv",
        "find": "token_release[k] = token_active[k] && oc_valid && oc_replay && (oc_slot == token_slot[k]) && !spec_soft;",
        "replace": "token_release[k] = token_active[k] && oc_valid && oc_replay && (oc_slot == token_slot[k]);",
    },

    # held head's relaunch
    {
        "name": "held_head_not_first",
        "file": "rtl/rtp_defer.sv",
        "find": "token_spec = spec_free && token_ready[TOKEN_SHARED]\n",
        "replace": "token_spec = spec_free && token_ready[TOKEN_SHARED] && !scan_live\n",
    },

    # replays of a shared-pool wait only while its pool is live
    {
        "name": "credit_window_never_reloaded",
        "file": "rtl/rtp_defer.sv",
        "find": "if (rst_q || rel_shared_credit) begin",
        "replace": "if (rst_q) begin",
    },
    {
        "name": "tag_window_never_reloaded",
        "file": "rtl/rtp_defer.sv",
        "find": "if (rst_q || rel_shared_tag) begin",
        "replace": "if (rst_q) begin",
    },
    {
        "name": "credit_window_always_open",
        "file": "rtl/rtp_defer.sv",
        "find": "credit_window <= credit_window - 8'd1;",
        "replace": "credit_window <= credit_window;",
    },
    {
        "name": "tag_window_always_open",
        "file": "rtl/rtp_defer.sv",
        "find": "tag_window <= tag_window - 8'd1;",
        "replace": "tag_window <= tag_window;",
    },
    {
        "name": "credit_window_on_tag_release",
        "file": "rtl/rtp_defer.sv",
        "find": "if (rst_q || rel_shared_credit) begin",
        "replace": "if (rst_q || rel_shared_tag) begin",
    },
    {
        "name": "credit_window_on_any_release",
        "file": "rtl/rtp_admit.sv",
        "find": ".rel_shared_credit (rel_valid && (rel_shared_credits != '0)),",
        "replace": ".rel_shared_credit (rel_valid),",
    },
    {
        "name": "credit_live_strict_compare",
        "file": "rtl/rtp_defer.sv",
        "find": "(13'(sc_free) >= scan_a);",
        "replace": "(13'(sc_free) > scan_a);",
    },
    {
        "name": "credit_live_window_only",
        "file": "rtl/rtp_defer.sv",
        "find": "assign credit_live = (credit_window != '0) || (13'(sc_free) >= scan_a);",
        "replace": "assign credit_live = (credit_window != '0);",
    },
    {
        "name": "tag_live_window_only",
        "file": "rtl/rtp_defer.sv",
        "find": "assign tag_live = (tag_window != '0) || (st_free != '0);",
        "replace": "assign tag_live = (tag_window != '0);",
    },
    {
        "name": "scan_covered_inverted",
        "file": "rtl/rtp_defer.sv",
        "find": "scan_spec = spec_free && !token_spec && (scan_covered || wait_released[scan_slot]);",
        "replace": "scan_spec = spec_free && !token_spec && (!scan_covered || wait_released[scan_slot]);",
    },
    {
        "name": "scan_stalls_when_uncovered",
        "file": "rtl/rtp_defer.sv",
        "find": "scan_consume = scan_spec || !(scan_covered || wait_released[scan_slot]);",
        "replace": "scan_consume = scan_spec;",
    },
    {
        "name": "held_head_without_live_test",
        "file": "rtl/rtp_defer.sv",
        "find": "&& (token_covered || (token_kind == WAKE_NOW)",
        "replace": "&& (1'b1 || (token_kind == WAKE_NOW)",
    },
    {
        "name": "token_covered_strict_compare",
        "file": "rtl/rtp_defer.sv",
        "find": "(13'(sc_free) >= token_amount[TOKEN_SHARED])",
        "replace": "(13'(sc_free) > token_amount[TOKEN_SHARED])",
    },
    {
        "name": "token_covered_no_tag_live",
        "file": "rtl/rtp_defer.sv",
        "find": " && (!token_pools[POOL_TAG] || tag_live);",
        "replace": ";",
    },
    {
        "name": "token_covered_no_credit_live",
        "file": "rtl/rtp_defer.sv",
        "find": "(!token_pools[POOL_CREDIT] || token_credit_live)",
        "replace": "(1'b1 || token_credit_live)",
    },
    {
        "name": "token_covered_either_pool",
        "file": "rtl/rtp_defer.sv",
        "find": "token_credit_live) && (!token_pools[POOL_TAG]",
        "replace": "token_credit_live) || (!token_pools[POOL_TAG]",
    },
    {
        "name": "held_head_no_wake_now",
        "file": "rtl/rtp_defer.sv",
        "find": "&& (token_covered || (token_kind == WAKE_NOW)",
        "replace": "&& (token_covered",
    },
    {
        "name": "held_head_no_own_release",
        "file": "rtl/rtp_defer.sv",
        "find": "\n                     || wait_released[token_slot[TOKEN_SHARED]]);",
        "replace": ");",
    },

    # pools that the held head waits on
    {
        "name": "pools_kept_at_miss",
        "file": "rtl/rtp_defer.sv",
        "find": "    end else if (token_active[TOKEN_SHARED] && spec_soft && (oc_slot == token_slot[TOKEN_SHARED])) begin\n"
                "      token_pools <= pools_of(oc_wake);\n",
        "replace": "",
    },
    {
        "name": "pools_both_at_take",
        "file": "rtl/rtp_defer.sv",
        "find": "token_pools <= pools_of(wait_kind[hold_ptr]);",
        "replace": "token_pools <= POOLS_BOTH;",
    },
    {
        "name": "pools_of_other_misses",
        "file": "rtl/rtp_defer.sv",
        "find": "token_active[TOKEN_SHARED] && spec_soft && (oc_slot == token_slot[TOKEN_SHARED])",
        "replace": "token_active[TOKEN_SHARED] && spec_soft",
    },
    {
        "name": "pools_credit_as_tag",
        "file": "rtl/rtp_defer.sv",
        "find": "WAKE_CREDIT: pools_of = 2'b01;",
        "replace": "WAKE_CREDIT: pools_of = 2'b10;",
    },
    {
        "name": "pools_tag_as_both",
        "file": "rtl/rtp_defer.sv",
        "find": "WAKE_TAG: pools_of = 2'b10;",
        "replace": "WAKE_TAG: pools_of = POOLS_BOTH;",
    },
    {
        "name": "pools_bank_miss_as_both",
        "file": "rtl/rtp_defer.sv",
        "find": "WAKE_NOW: pools_of = 2'b00;",
        "replace": "WAKE_NOW: pools_of = POOLS_BOTH;",
    },
    {
        "name": "pools_bank_miss_as_credit",
        "file": "rtl/rtp_defer.sv",
        "find": "WAKE_NOW: pools_of = 2'b00;",
        "replace": "WAKE_NOW: pools_of = 2'b01;",
    },
    {
        "name": "pools_bank_miss_as_tag",
        "file": "rtl/rtp_defer.sv",
        "find": "WAKE_NOW: pools_of = 2'b00;",
        "replace": "WAKE_NOW: pools_of = 2'b10;",
    },

    # configuration wake of a record on its way
    {
        "name": "cfg_wake_misses_last_stage",
        "file": "rtl/rtp_defer.sv",
        "find": "    if (cw_valid && (record_d.func == cw_func)) begin\n      record_d.kind = WAKE_NOW;\n    end\n",
        "replace": "",
    },
    {
        "name": "cfg_wake_misses_divider",
        "file": "rtl/rtp_defer.sv",
        "find": "if (cw_valid && (div_d[d].func == cw_func)) begin",
        "replace": "if (1'b0) begin",
    },

    # next entry after a speculative grant, and drop_hit
    {
        "name": "no_wake_after_spec_grant",
        "file": "rtl/rtp_defer.sv",
        "find": "if (spec_outcome && oc_grant && oc_next_valid) begin",
        "replace": "if (1'b0) begin",
    },
    {
        "name": "drop_hit_on_miss",
        "file": "rtl/rtp_defer.sv",
        "find": "assign drop_hit = spec_outcome && !spec_soft && (oc_slot == 7'(s));",
        "replace": "assign drop_hit = spec_outcome && (oc_slot == 7'(s));",
    },
    {
        "name": "drop_hit_never",
        "file": "rtl/rtp_defer.sv",
        "find": "assign drop_hit = spec_outcome && !spec_soft && (oc_slot == 7'(s));",
        "replace": "assign drop_hit = 1'b0;",
    },
    {
        "name": "new_record_at_miss",
        "file": "rtl/rtp_defer.sv",
        "find": "if (replay_fail && (oc_slot == look_head) && !spec_soft) begin",
        "replace": "if (replay_fail && (oc_slot == look_head)) begin",
    },

    # spec bit through the admission pipeline
    {
        "name": "spec_bit_lost_at_a0",
        "file": "rtl/rtp_admit.sv",
        "find": "spec1 <= rp_spec;",
        "replace": "spec1 <= 1'b0;",
    },
    {
        "name": "spec_bit_set_at_outcome",
        "file": "rtl/rtp_admit.sv",
        "find": "spec4 <= spec3;",
        "replace": "spec4 <= 1'b1;",
    },

    # credit_beside and tag_beside
    {
        "name": "credit_beside_no_part",
        "file": "rtl/rtp_admit.sv",
        "find": "((excess + $signed({7'd0, blk_credit_amount})) <= $signed(sc_reach))",
        "replace": "(excess <= $signed(sc_reach))",
    },
    {
        "name": "credit_beside_strict_compare",
        "file": "rtl/rtp_admit.sv",
        "find": "((excess + $signed({7'd0, blk_credit_amount})) <= $signed(sc_reach))",
        "replace": "((excess + $signed({7'd0, blk_credit_amount})) < $signed(sc_reach))",
    },
    {
        "name": "credit_beside_no_credits_term",
        "file": "rtl/rtp_admit.sv",
        "find": "\n                         || ((12'(credits3) + 12'(blk_credit_amount)) <= sc_avail);",
        "replace": ";",
    },
    {
        "name": "credit_beside_credits_term_no_part",
        "file": "rtl/rtp_admit.sv",
        "find": "|| ((12'(credits3) + 12'(blk_credit_amount)) <= sc_avail);",
        "replace": "|| (12'(credits3) <= sc_avail);",
    },
    {
        "name": "tag_beside_last_tag",
        "file": "rtl/rtp_admit.sv",
        "find": "assign tag_beside = (st_avail > 10'd1);",
        "replace": "assign tag_beside = (st_avail > 10'd0);",
    },
    {
        "name": "tag_beside_two_tags",
        "file": "rtl/rtp_admit.sv",
        "find": "assign tag_beside = (st_avail > 10'd1);",
        "replace": "assign tag_beside = (st_avail > 10'd2);",
    },
    {
        "name": "credit_blocked_own_function",
        "file": "rtl/rtp_admit.sv",
        "find": "assign credit_blocked = blk_credit && (blk_credit_func != func3) && ",
        "replace": "assign credit_blocked = blk_credit && ",
    },
    {
        "name": "tag_blocked_reserved_tag",
        "file": "rtl/rtp_admit.sv",
        "find": "(blk_tag_func != func3) && shared_tag && !tag_beside;",
        "replace": "(blk_tag_func != func3) && !tag_beside;",
    },
]

parser = argparse.ArgumentParser(description="Run the bench on single mutants of the replay and hold logic.")
parser.add_argument("--runner", required=True, help="bench runner command, given DESIGN_JSON OUT_DIR JOBS")
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", required=True, help="scratch folder for the copies and the logs")
parser.add_argument("--jobs", type=int, default=6, help="runs of one bench side by side")
parser.add_argument("--list", help="JSON file of mutants to run in place of the built-in list")
parser.add_argument("--only", help="comma-separated names of the mutants to run")
args = parser.parse_args()


def fail(message, status=2):
    print(f"ERROR replay_mutants: {message}", flush=True)
    sys.exit(status)


# read the list and check every edit before any run
mutants = MUTANTS
if args.list:
    mutants = json.load(open(args.list))
if args.only:
    names = args.only.split(",")
    unknown = [name for name in names if name not in {m["name"] for m in mutants}]
    if unknown:
        fail(f"no mutant named {', '.join(unknown)}")
    mutants = [m for m in mutants if m["name"] in names]
if not mutants:
    fail("the list holds no mutant")
seen = set()
for m in mutants:
    for key in ("name", "file", "find", "replace"):
        if key not in m:
            fail(f"mutant {m.get('name', '?')} has no {key}")
    if m["name"] in seen:
        fail(f"mutant {m['name']} is listed twice")
    seen.add(m["name"])
    if not os.path.isfile(m["file"]):
        fail(f"mutant {m['name']}: file {m['file']} not found")
    count = open(m["file"]).read().count(m["find"])
    if count != 1:
        where = "not found" if count == 0 else f"found {count} times"
        fail(f"mutant {m['name']}: its text is {where} in {m['file']}")

design = json.load(open(args.design))
runner = shlex.split(args.runner)
root = os.getcwd()
os.makedirs(args.out, exist_ok=True)

# Take the sources once, so that edits to the work tree during the run
# reach no mutant.
snapshot = os.path.abspath(os.path.join(args.out, "sources"))
shutil.rmtree(snapshot, ignore_errors=True)
for path in design["files"] + design["bench"]["files"]:
    os.makedirs(os.path.dirname(os.path.join(snapshot, path)), exist_ok=True)
    shutil.copy(path, os.path.join(snapshot, path))
for inc in design["bench"]["inc"]:
    shutil.copytree(inc, os.path.join(snapshot, inc), dirs_exist_ok=True)
for m in mutants:
    if not os.path.exists(os.path.join(snapshot, m["file"])):
        fail(f"mutant {m['name']}: {m['file']} is not a source of the bench")


# Copy the sources into out/NAME/src, apply the edit, and run every run of
# the bench on the copy.
def run_bench(name, mutant):
    folder = os.path.abspath(os.path.join(args.out, name))
    src = os.path.join(folder, "src")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(snapshot, src)
    if mutant:
        target = os.path.join(src, mutant["file"])
        text = open(target).read()
        open(target, "w").write(text.replace(mutant["find"], mutant["replace"], 1))
    copy = dict(design)
    copy["files"] = [os.path.join(src, f) for f in design["files"]]
    copy["bench"] = dict(design["bench"])
    copy["bench"]["files"] = [os.path.join(src, f) for f in design["bench"]["files"]]
    copy["bench"]["inc"] = [os.path.join(src, f) for f in design["bench"]["inc"]]
    json.dump(copy, open(os.path.join(folder, "design.json"), "w"), indent=2)

    logs = os.path.join(folder, "runs")
    with open(os.path.join(folder, "runner.log"), "w") as log:
        status = subprocess.run(runner + [os.path.join(folder, "design.json"), logs, str(args.jobs)],
                                stdout=log, stderr=subprocess.STDOUT, cwd=root).returncode
    verdicts = os.path.join(logs, "verdicts.txt")
    if status != 0 or not os.path.exists(verdicts):
        fail(f"{name}: the runner gave no verdicts (exit {status}), see {folder}/runner.log")
    failed = []
    for line in open(verdicts):
        words = line.split()
        if len(words) >= 2 and words[1] != "PASS":
            failed.append(words[0])
    return failed


# the unmutated copy must pass every run
start = time.time()
print(f"replay_mutants: {len(mutants)} mutants, bench runs by {args.runner}", flush=True)
failed = run_bench("unmutated", None)
if failed:
    fail(f"the unmutated copy fails {', '.join(failed)}, see {args.out}/unmutated/runs")
print(f"replay_mutants: unmutated copy passes every run ({time.time() - start:.0f} s)", flush=True)

# one bench a mutant
rows = []
for index, m in enumerate(mutants, 1):
    began = time.time()
    failed = run_bench(m["name"], m)
    if failed and m.get("equivalent"):
        verdict = "caught, listed as equivalent"
    elif failed:
        verdict = "caught"
    elif m.get("equivalent"):
        verdict = "equivalent"
    else:
        verdict = "SURVIVED"
    rows.append((m["name"], verdict, failed))
    print(f"replay_mutants: {index}/{len(mutants)} {m['name']}: {verdict}"
          f"{' by ' + ', '.join(failed) if failed else ''} ({time.time() - began:.0f} s)", flush=True)

# table and totals
width = max(len(name) for name, _, _ in rows)
print()
print(f"{'mutant':<{width}}  {'verdict':<28}  failed runs")
for name, verdict, failed in rows:
    print(f"{name:<{width}}  {verdict:<28}  {' '.join(failed) if failed else '-'}")
caught = sum(1 for _, verdict, _ in rows if verdict.startswith("caught"))
equivalent = sum(1 for _, verdict, _ in rows if verdict == "equivalent")
survived = sum(1 for _, verdict, _ in rows if verdict == "SURVIVED")
wrong = sum(1 for _, verdict, _ in rows if verdict == "caught, listed as equivalent")
print()
print(f"replay_mutants: {caught} caught, {survived} survived, {equivalent} equivalent with a reason,"
      f" {len(rows)} in all ({time.time() - start:.0f} s)")
if wrong:
    print(f"FAIL replay_mutants: {wrong} mutants listed as equivalent were caught, so their reasons are wrong")
if survived:
    print(f"FAIL replay_mutants: {survived} mutants survived without a reason")
sys.exit(1 if survived or wrong else 0)
