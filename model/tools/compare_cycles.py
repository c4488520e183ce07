# Engine cycles against the model's estimate
import argparse
import csv
import sys

CLASSES = ["text", "pointer", "zero", "random"]
PLANS = [("no stalls", "g100", 1.00), ("grant 0.90", "g090", 0.90)]
CAUSES = [("position", "position", "position off the issue path"),
          ("source", "source", "forwarded position squashed"),
          ("blind", "blind", "candidate read taken by an extension"),
          ("late_short", "after_extension", "short match as an extension completes"),
          ("short", "short", "issue short of a short match's end"),
          ("literal", "literal", "issue short of the next literal position"),
          ("extension", "extension", "issue short of an extended match's end")]


def fail(message):
    print(f"compare_cycles: FAIL {message}")
    sys.exit(1)


def read_table(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def number(row, key, path):
    try:
        return int(row[key])
    except (KeyError, TypeError, ValueError):
        fail(f"{path}: no number in column {key}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest mean difference in percent")
    parser.add_argument("folder")
    args = parser.parse_args()

    # read the engine profile, generated class pages only
    profile_path = f"{args.folder}/engine.tsv"
    engine = {}
    for row in read_table(profile_path):
        if not row["group"].startswith("class "):
            continue
        page_class, index = row["page"].split()
        engine[(page_class, int(index))] = row
    print(f"compare_cycles: {len(engine)} engine pages from {profile_path}")

    # compare the means per class and plan
    print()
    print("| Class | g | Pages | RTL mean | RTL worst | Estimate mean | Estimate worst | Difference |")
    print("|---|---:|---:|---:|---:|---:|---:|---:|")
    over = []
    restarts = {}
    for plan, suffix, grant in PLANS:
        for page_class in CLASSES:
            estimate_path = f"{args.folder}/{page_class}.{suffix}.tsv"
            estimate = {number(r, "page", estimate_path): r for r in read_table(estimate_path)}
            pages = sorted(i for (c, i), r in engine.items() if c == page_class and r["plan"] == plan)
            if not pages:
                fail(f"no {page_class} pages under plan {plan}")
            rtl_cycles, estimate_cycles = [], []
            for index in pages:
                if index not in estimate:
                    fail(f"{page_class} page {index} is missing from the estimate")
                rtl_cycles.append(number(engine[(page_class, index)], "cycles", profile_path))
                estimate_cycles.append(number(estimate[index], "cycles", estimate_path))
            rtl_mean = sum(rtl_cycles) / len(pages)
            estimate_mean = sum(estimate_cycles) / len(pages)
            difference = 100 * (estimate_mean - rtl_mean) / rtl_mean
            print(f"| {page_class} | {grant:.2f} | {len(pages)} | {rtl_mean:,.0f} | {max(rtl_cycles):,} | "
                  f"{estimate_mean:,.0f} | {max(estimate_cycles):,} | {difference:+.2f}% |")
            if abs(difference) > args.limit:
                over.append(f"{page_class} at g = {grant:.2f} differs by {difference:+.2f}%")

            # count restarts by cause without stalls
            if suffix == "g100":
                totals = []
                for rtl_key, model_key, label in CAUSES:
                    rtl_count = sum(number(engine[(page_class, i)], rtl_key, profile_path) for i in pages)
                    model_count = sum(number(estimate[i], model_key, estimate_path) for i in pages)
                    totals.append((label, rtl_count / len(pages), model_count / len(pages)))
                restarts[page_class] = totals

    # list restarts per page by cause
    print()
    print("| Class | Cause | RTL restarts a page | Estimate |")
    print("|---|---|---:|---:|")
    for page_class in CLASSES:
        for cause, rtl_count, model_count in restarts[page_class]:
            if rtl_count or model_count:
                print(f"| {page_class} | {cause} | {rtl_count:.2f} | {model_count:.2f} |")
    print()

    for line in over:
        print(f"compare_cycles: FAIL {line}, limit {args.limit}%")
    print(f"{2 * len(CLASSES) - len(over)} passed, {len(over)} failed")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
