# ============================================================================
# results.py
# Result records of a search
# ============================================================================

from dataclasses import dataclass

RECORD_WORDS = 4
RING_RECORDS = 64


@dataclass(frozen=True)
class Record:
    identified: bool
    saturated: bool
    beam: int
    bin: int
    nid: int
    pss_power: int
    sss_power: int
    ratio: int
    search_count: int

    def words(self):
        word0 = (1 << 31 | int(self.identified) << 30 | int(self.saturated) << 29
                 | self.beam << 27 | self.bin << 16 | self.nid)
        word1 = self.pss_power << 16 | self.sss_power
        word2 = (self.search_count & 0xFFFF) << 16 | self.ratio
        return [word0, word1, word2, 0]


def records(candidates, identities, saturated, search_count):
    written = []
    cells = set()
    for candidate, identity in zip(candidates, identities):
        nid = 3 * identity.nid1 + candidate.reference
        if nid in cells:
            continue
        cells.add(nid)
        written.append(Record(True, saturated, candidate.beam, candidate.bin, nid,
                              candidate.power, identity.sss_power, identity.ratio, search_count))
    return written
