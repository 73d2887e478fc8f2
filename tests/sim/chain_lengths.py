# ==============================================================
# chain_lengths.py  expected scan chain lengths as plusargs
# ==============================================================

import re
import sys

REPORT_LINE = re.compile(r"Scan chain 'chain_(\d+)' has (\d+) cells")
RECORD_LINE = re.compile(r"chain (\d+) bits (\d+)(?: follows (\S+) (\d+))?$")


def complete(chains, path):
    if not chains or sorted(chains) != list(range(len(chains))):
        sys.exit(f"no complete chain list in {path}")
    return chains


def read_report(path):
    cells = {}
    with open(path) as report:
        for line in report:
            match = REPORT_LINE.search(line)
            if match:
                cells[int(match.group(1))] = int(match.group(2))
    return complete(cells, path)


def read_records(path):
    records = {}
    with open(path) as record_file:
        for line in record_file:
            match = RECORD_LINE.match(line.strip())
            if not match:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
            entry = None if match.group(3) is None else int(match.group(4))
            records[int(match.group(1))] = (int(match.group(2)), entry)
    return complete(records, path)


# The database records are the lengths, and the chain report written
# when the chains were stitched must agree with them
def checked_lengths(records_path, report_path):
    records = read_records(records_path)
    report = read_report(report_path)
    if sorted(records) != sorted(report):
        sys.exit(f"{records_path} has {len(records)} chains, {report_path} has {len(report)}")
    for chain, (bits, _) in records.items():
        if bits != report[chain]:
            sys.exit(f"chain {chain}: {bits} bits in {records_path}, {report[chain]} in {report_path}")
    return records


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit("usage: chain_lengths.py RECORDS REPORT [PARTITION_RECORDS PARTITION_REPORT]")
    records = checked_lengths(sys.argv[1], sys.argv[2])
    lengths = {chain: bits for chain, (bits, _) in records.items()}

    # A top chain runs through a partition chain and then its own flops
    if len(sys.argv) == 5:
        partition = checked_lengths(sys.argv[3], sys.argv[4])
        for chain, (bits, entry) in records.items():
            if entry not in partition:
                sys.exit(f"chain {chain} of {sys.argv[1]} follows no partition chain")
            lengths[chain] = bits + partition[entry][0]

    print(" ".join(f"+length{chain}={lengths[chain]}" for chain in sorted(lengths)))


if __name__ == "__main__":
    main()
