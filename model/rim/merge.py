# ============================================================================
# merge.py
# Merge of the four peak lists into candidates
# ============================================================================

from dataclasses import dataclass

CANDIDATE_COUNT = 8


@dataclass(frozen=True)
class Candidate:
    beam: int
    reference: int
    bin: int
    power: int


def merge(peak_lists):
    entries = [
        (peak.power, beam, position, peak)
        for beam, peaks in enumerate(peak_lists)
        for position, peak in enumerate(peaks)
    ]
    entries.sort(key=lambda entry: (-entry[0], entry[1], entry[2]))

    taken = []
    for power, beam, _, peak in entries:
        duplicate = any(
            other.reference == peak.reference and other.beam != beam and abs(other.bin - peak.bin) <= 1
            for other in taken
        )
        if not duplicate:
            taken.append(Candidate(beam, peak.reference, peak.bin, power))
    return taken[:CANDIDATE_COUNT]
