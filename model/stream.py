from collections import deque

import fri
import koalabear as kb

WORDS = 8
WORD_MASK = 0xFFFFFFFF
BEAT_BITS = 256
TLAST_BIT = 256
LINE_DIGITS = 65

KIND_NULL = 0
KIND_ROOT = 1
KIND_CHALLENGE = 2
KIND_DESCRIPTOR = 3
KIND_OPENINGS = 4

OPENINGS_BEATS = 1 + sum(1 + fri.tree_depth(layer) for layer in range(fri.LAYERS))
RECORD_BEATS = {
    KIND_NULL: 1,
    KIND_ROOT: 2,
    KIND_CHALLENGE: 2,
    KIND_DESCRIPTOR: 1,
    KIND_OPENINGS: OPENINGS_BEATS,
}
RING_ENTRIES = 256
SLOTS = 4
DESCRIPTORS_AHEAD = RING_ENTRIES - SLOTS

CONTROL_INGEST_ENABLE = 0x1
CONTROL_STOP_ON_REJECT = 0x2


class SenderRuleError(Exception):
    pass


class NotReadyError(Exception):
    pass


# BEAT ENCODING

def unpack(tdata):
    return [(tdata >> (32 * w)) & WORD_MASK for w in range(WORDS)]


def pack(words):
    if len(words) > WORDS:
        raise ValueError("a beat holds %d words" % WORDS)
    tdata = 0
    for w, word in enumerate(words):
        tdata |= (word & WORD_MASK) << (32 * w)
    return tdata


def header(kind, proof=0, layer=0, query=0):
    return pack([(kind & 0xF) | ((proof & 0xF) << 4) | ((layer & 0xF) << 8), query & 0xFFFFF])


def decode_header(tdata):
    words = unpack(tdata)
    return words[0] & 0xF, (words[0] >> 4) & 0xF, (words[0] >> 8) & 0xF, words[1] & 0xFFFFF


def beat_line(tdata, tlast):
    return "%065x" % ((int(bool(tlast)) << TLAST_BIT) | tdata)


def parse_beat_line(line):
    text = line.strip()
    if len(text) != LINE_DIGITS:
        raise ValueError("beat line must hold %d hex digits: %r" % (LINE_DIGITS, text))
    value = int(text, 16)
    if value >> (TLAST_BIT + 1):
        raise ValueError("bits 259:257 must be zero: %r" % text)
    return value & ((1 << BEAT_BITS) - 1), bool(value >> TLAST_BIT)


def read_stream(path):
    with open(path) as handle:
        return [parse_beat_line(line) for line in handle if line.strip()]


def write_stream(path, beats):
    with open(path, "w") as handle:
        for tdata, tlast in beats:
            handle.write(beat_line(tdata, tlast) + "\n")


# RECORD ENCODING

def frame(beats):
    return [(tdata, index == len(beats) - 1) for index, tdata in enumerate(beats)]


def null_record():
    return frame([header(KIND_NULL)])


def root_record(proof, layer, digest):
    return frame([header(KIND_ROOT, proof, layer), pack(list(digest))])


def challenge_record(proof, layer, value):
    return frame([header(KIND_CHALLENGE, proof, layer), pack(list(value))])


def descriptor_record(proof, query):
    return frame([header(KIND_DESCRIPTOR, proof, 0, query)])


def openings_beats(openings):
    beats = []
    for layer_opening in openings:
        beats.append(pack(list(layer_opening.e0) + list(layer_opening.e1)))
        beats.extend(pack(list(sibling)) for sibling in layer_opening.siblings)
    return beats


def openings_record(openings):
    return frame([header(KIND_OPENINGS)] + openings_beats(openings))


def decode_openings(payload):
    openings = []
    position = 0
    for layer in range(fri.LAYERS):
        words = unpack(payload[position])
        position += 1
        depth = fri.tree_depth(layer)
        siblings = [tuple(unpack(tdata)) for tdata in payload[position:position + depth]]
        position += depth
        openings.append(fri.LayerOpening(tuple(words[0:4]), tuple(words[4:8]), siblings))
    return openings


# SLICE MODEL

class Record:
    def __init__(self, tdata):
        self.kind, self.proof, self.layer, self.query = decode_header(tdata)
        self.payload = []
        self.non_canonical = False
        self.descriptor = None


class SliceModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.roots = {}
        self.challenges = {}
        self.unbound = deque()
        self.verdicts = []
        self.malformed = 0
        self.beats = 0
        self.record = None
        self.discarding = True  # a core reset discards through the next tlast
        self.sent = 0  # verdicts taken at the port
        self.ingest_enable = True
        self.stop_on_reject = False
        self.stopped = False

    def apb_reset(self):
        self.ingest_enable = True
        self.stop_on_reject = False

    @property
    def ready(self):
        return self.ingest_enable and not self.stopped

    def write_control(self, value):
        self.ingest_enable = bool(value & CONTROL_INGEST_ENABLE)
        self.stop_on_reject = bool(value & CONTROL_STOP_ON_REJECT)
        self.stopped = False

    # Takes the next verdict at the port. control is a CONTROL write that the core takes at the same edge.
    def take_verdict(self, control=None):
        if self.sent >= len(self.verdicts):
            raise IndexError("no verdict waits at the port")
        word = self.verdicts[self.sent]
        self.sent += 1
        # The verdict is judged with STOP_ON_REJECT as it was before the write, and its set wins over the clear.
        stop = self.stop_on_reject and not word >> fri.ACCEPT_BIT
        if control is not None:
            self.write_control(control)
        if stop:
            self.stopped = True
        return word

    @property
    def accepted(self):
        return sum(1 for word in self.verdicts if word >> fri.ACCEPT_BIT)

    def counts(self):
        return self.beats, len(self.verdicts), self.accepted, self.malformed

    def run(self, beats):
        for tdata, tlast in beats:
            self.beat(tdata, tlast)
        return self

    def beat(self, tdata, tlast):
        if not self.ready:
            raise NotReadyError("beat offered while s_axis_tready is low")
        self.beats += 1
        if self.discarding:
            self.discarding = not tlast
            return

        if self.record is None:
            self.record = Record(tdata)
            if not self._open(self.record):
                self._drop(tlast)
                return
        else:
            self.record.payload.append(tdata)
            self._check_words(self.record, tdata)

        received = 1 + len(self.record.payload)
        expected = RECORD_BEATS[self.record.kind]
        if tlast and received < expected:
            self._drop(True)
        elif received == expected and not tlast:
            self._drop(False)
        elif tlast and self.record.non_canonical:
            self._drop(True)
        elif tlast:
            self._finish(self.record)
            self.record = None

    def _open(self, record):
        if record.kind not in RECORD_BEATS:
            return False
        if record.kind == KIND_OPENINGS:
            if not self.unbound:
                return False
            record.descriptor = self.unbound.popleft()
        return True

    def _check_words(self, record, tdata):
        words = unpack(tdata)
        if record.kind == KIND_ROOT:
            checked = words
        elif record.kind == KIND_CHALLENGE:
            checked = words[0:4]
        elif record.kind == KIND_OPENINGS:
            checked = words
        else:
            checked = []
        if any(not kb.is_canonical(word) for word in checked):
            record.non_canonical = True

    def _drop(self, ended):
        self.malformed += 1
        if self.record.descriptor is not None:
            self.verdicts.append(fri.verdict_word(0, 0, False))
        self.record = None
        self.discarding = not ended

    def _finish(self, record):
        if record.kind == KIND_ROOT:
            self.roots[(record.proof, record.layer)] = tuple(unpack(record.payload[0]))
        elif record.kind == KIND_CHALLENGE:
            self.challenges[(record.proof, record.layer)] = tuple(unpack(record.payload[0])[0:4])
        elif record.kind == KIND_DESCRIPTOR:
            if len(self.unbound) >= DESCRIPTORS_AHEAD:
                raise SenderRuleError("more than %d descriptors ahead of their openings" % DESCRIPTORS_AHEAD)
            self.unbound.append((record.proof, record.query))
        elif record.kind == KIND_OPENINGS:
            self.verdicts.append(self._verify(record.descriptor, decode_openings(record.payload)))

    def _verify(self, descriptor, openings):
        proof, query = descriptor
        roots = {layer: self.roots[(proof, layer)]
                 for layer in range(fri.LAYERS) if (proof, layer) in self.roots}
        challenges = {layer: self.challenges[(proof, layer)]
                      for layer in range(fri.LAYERS) if (proof, layer) in self.challenges}
        final_value = self.challenges.get((proof, fri.FINAL_LAYER))
        return fri.verify_query(query, openings, roots, challenges, final_value)


def run_stream(beats):
    return SliceModel().run(beats)
