import argparse
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.ilf import read_case, run
from model.sao import unpack_word

COMPONENTS = ("luma", "cb", "cr")


def print_bins(bins, show_bands):
    for component, name in enumerate(COMPONENTS):
        for edge_class in range(4):
            pairs = ["{:5d}/{:+7d}".format(count, total) for count, total in
                     zip(bins.edge_count[component][edge_class], bins.edge_sum[component][edge_class])]
            print("    {:4s} edge {}  {}".format(name, edge_class, "  ".join(pairs)))
        if show_bands:
            used = ["{}:{}/{:+d}".format(band, count, total) for band, (count, total) in
                    enumerate(zip(bins.band_count[component], bins.band_sum[component])) if count]
            print("    {:4s} bands {}".format(name, " ".join(used)))


def print_costs(costs):
    for component in ("luma", "chroma"):
        if component in costs:
            print("    {:6s} costs {}".format(component, "  ".join(
                "{} {}".format(kind, value) for kind, value in costs[component].items())))
        else:
            print("    {:6s} disabled".format(component))
    merges = ["{} {}".format(key, costs[key]) for key in ("new", "left", "up", "chosen") if key in costs]
    print("    merge permissions {}/{}  {}".format(costs["merge_left"], costs["merge_up"], "  ".join(merges)))


def main():
    parser = argparse.ArgumentParser(description="Per-CTU bins, costs and SAO parameters of a case.")
    parser.add_argument("case", help="case name under tests/cases, or a folder")
    parser.add_argument("--ctu", type=int, action="append", help="show only this CTU (repeatable)")
    parser.add_argument("--bands", action="store_true", help="also list the nonzero band bins")
    arguments = parser.parse_args()

    folder = Path(arguments.case)
    if not folder.is_dir():
        folder = Path(__file__).resolve().parent.parent / "tests" / "cases" / arguments.case
    case = read_case(folder)
    result = run(case.geometry, case.rec, case.side, case.org, case.settings)
    sets = len(case.settings)

    print("{}: {}x{}, {} CTUs, {} settings sets, {}".format(
        folder.name, case.geometry.width, case.geometry.height, len(case.geometry.ctus), sets,
        result.deblocked.counts))
    dbk_errors = sum(a != b for a, b in zip(result.deblocked.beats, case.dbk)) + abs(len(case.dbk) - len(
        result.deblocked.beats))
    print("dbk beats {} against dbk.hex: {} differ".format(len(result.deblocked.beats), dbk_errors))

    for ctu in case.geometry.ctus:
        if arguments.ctu and ctu.index not in arguments.ctu:
            continue
        header = result.side[ctu.index][0]
        print("CTU {} (col {}, row {}, height {}) merge permissions {}/{}".format(
            ctu.index, ctu.col, ctu.row, ctu.height, header.merge_left, header.merge_up))
        print_bins(result.bins[ctu.index], arguments.bands)
        for s, settings in enumerate(case.settings):
            index = sets * ctu.index + s
            word = result.words[index]
            _, _, merged_left, merged_up, parameters = unpack_word(word)
            expected = case.sao[index] if index < len(case.sao) else None
            verdict = "" if expected == word else "  MISMATCH sao.hex {:032x}".format(expected or 0)
            print("  set {} (lambda {:#06x}/{:#06x}, enable {}): {:032x}{}".format(
                s, settings.lambda_luma, settings.lambda_chroma, settings.enable, word, verdict))
            print_costs(result.costs[index])
            merge = " merged left" if merged_left else " merged up" if merged_up else ""
            print("    {}{}".format(parameters.describe(), merge))


if __name__ == "__main__":
    main()
