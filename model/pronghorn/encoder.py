"""Untimed model of the host stream and the two channel streams.

A host beat is (tdata, tuser, tlast) with tdata a 128-bit int holding page
word w in [63:0] and word w+1 in [127:64]. A channel word is
(tdata, tuser, tlast) with a 64-bit tdata.

Encoder()
    beat(tdata, tuser, tlast)  takes one accepted host beat
    reset()                    a reset of either domain: drops the page being
                               filled and the pending configuration, and sets
                               restart again
    channels                   (channel 0 words, channel 1 words)
    pages                      accepted pages: dict(codewords, profile, words)
    errors                     (beat index, reason) for every host_error pulse,
                               reason one of "configuration", "short page",
                               "long page"
    restart                    the value of host_restart after the last beat

encode_stream(beats) -> (channel 0, channel 1)
encode_page(words, profile) -> list of codeword streams, codeword c first,
    each to be sent on channel c mod 2
config_beat(codewords, profile) and page_beats(words) build host beats.

The model keeps what a channel has sent across reset(). The hardware loses
every page that was not fully sent when a reset is asserted, so a testbench
that resets in mid-traffic trims the expected streams itself.
"""

from . import code

BEATS_PER_CODEWORD = 128
MAX_CODEWORDS = 8
WORD_MASK = (1 << 64) - 1


def config_beat(codewords, profile):
    return ((profile & 3) << 4) | (codewords & 0xF), 1, 0


def page_beats(words, last=True):
    beats = []
    for index in range(0, len(words), 2):
        tdata = (words[index] & WORD_MASK) | ((words[index + 1] & WORD_MASK) << 64)
        beats.append((tdata, 0, 0))
    if last and beats:
        beats[-1] = (beats[-1][0], 0, 1)
    return beats


def encode_codeword_stream(words, profile):
    encoded = code.encode_codeword(words, profile)
    stream = [(word, 0, 0) for word in words] + [(word, 0, 0) for word in encoded["redundancy"]]
    stream[0] = (stream[0][0], 1, 0)
    stream[-1] = (stream[-1][0], stream[-1][1], 1)
    return stream


def encode_page(words, profile):
    size = code.CODEWORD_WORDS
    return [encode_codeword_stream(words[start:start + size], profile) for start in range(0, len(words), size)]


class Encoder:
    def __init__(self):
        self.channels = ([], [])
        self.pages = []
        self.errors = []
        self.beats = 0
        self.reset()

    def reset(self):
        self.restart = True
        self.pending = None
        self._page = None
        self._discarding = False
        self._long_reported = False

    def beat(self, tdata, tuser, tlast):
        index = self.beats
        self.beats += 1

        # CONFIGURATION BEAT
        if tuser:
            codewords = tdata & 0xF
            profile = (tdata >> 4) & 3
            if 1 <= codewords <= MAX_CODEWORDS:
                self.pending = (codewords, profile)
                self.restart = False
            else:
                self.errors.append((index, "configuration"))
            return

        if self.restart:
            return

        # TAIL OF A LONG PAGE
        if self._discarding:
            if not self._long_reported:
                self.errors.append((index, "long page"))
                self._long_reported = True
            if tlast:
                self._discarding = False
            return

        # PAGE FILL
        if self._page is None:
            codewords, profile = self.pending
            self._page = {"codewords": codewords, "profile": profile, "words": []}
        page = self._page
        page["words"].append(tdata & WORD_MASK)
        page["words"].append((tdata >> 64) & WORD_MASK)
        length = 2 * BEATS_PER_CODEWORD * page["codewords"]

        if len(page["words"]) == length:
            self._page = None
            self._finish(page)
            if not tlast:
                self._discarding = True
                self._long_reported = False
        elif tlast:
            self._page = None
            self.errors.append((index, "short page"))

    def _finish(self, page):
        self.pages.append(page)
        for number, stream in enumerate(encode_page(page["words"], page["profile"])):
            self.channels[number % 2].extend(stream)


def encode_stream(beats):
    encoder = Encoder()
    for tdata, tuser, tlast in beats:
        encoder.beat(tdata, tuser, tlast)
    return encoder.channels
