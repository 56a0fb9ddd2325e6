# Test runs of scripts/power_breakdown

Tiny hand-written sign-off run folders (report.json, power/instances.tsv,
activity/activity.tcl), each run with `--level lpm_pipe`:

| folder            | what is wrong                                        | expected        |
|-------------------|------------------------------------------------------|-----------------|
| good              | nothing: 1.1 mW of instances + 1.0 mW fixed adder of the fakeram_256x64 = power_mw 2.1 | exit 0 |
| bad_number        | instances.tsv row `_12345_` has switching_w `n/a`    | exit 1          |
| bad_no_power_mw   | report.json lacks figures.power_mw                   | exit 1          |
| bad_sum           | power_mw 2.2 against a sum of 2.1 (over 0.05 mW off) | exit 1          |
| bad_activity      | an activity line with the duty missing               | exit 1          |
| bad_column        | instances.tsv without the total_w column             | exit 1          |
| bad_no_activity   | no activity/activity.tcl                             | exit 1          |

    for d in tests/cases/power/*/; do
      scripts/power_breakdown $d --level lpm_pipe >/dev/null; echo "$d $?"
    done
