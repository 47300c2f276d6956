import random

from pronghorn import code, encoder


def page_words(seed, codewords):
    generator = random.Random(seed)
    return [generator.getrandbits(64) for _ in range(code.CODEWORD_WORDS * codewords)]


def expected_channels(pages):
    channels = ([], [])
    for words, profile in pages:
        for number, stream in enumerate(encoder.encode_page(words, profile)):
            channels[number % 2].extend(stream)
    return channels


def run(beats):
    model = encoder.Encoder()
    for beat in beats:
        model.beat(*beat)
    return model


def test_page_goes_to_both_channels():
    words = page_words(1, 3)
    model = run([encoder.config_beat(3, 2)] + encoder.page_beats(words))
    assert model.errors == []
    assert not model.restart
    channel0, channel1 = model.channels
    redundancy = code.redundancy_words(2)
    assert len(channel0) == 2 * (256 + redundancy)
    assert len(channel1) == 256 + redundancy
    assert [word for word, _, _ in channel0[:256]] == words[:256]
    assert [word for word, _, _ in channel1[:256]] == words[256:512]
    assert [word for word, _, _ in channel0[256 + redundancy:512 + redundancy]] == words[512:768]
    for channel in model.channels:
        starts = [index for index, (_, user, _) in enumerate(channel) if user]
        ends = [index for index, (_, _, last) in enumerate(channel) if last]
        assert starts == list(range(0, len(channel), 256 + redundancy))
        assert ends == [start + 255 + redundancy for start in starts]


def test_redundancy_follows_data():
    words = page_words(2, 1)
    model = run([encoder.config_beat(1, 3)] + encoder.page_beats(words))
    encoded = code.encode_codeword(words, 3)
    assert [word for word, _, _ in model.channels[0][256:]] == encoded["redundancy"]
    assert model.channels[1] == []


def test_data_before_first_configuration_is_discarded():
    early = page_words(3, 1)
    words = page_words(4, 1)
    model = run(encoder.page_beats(early) + [encoder.config_beat(1, 0)] + encoder.page_beats(words))
    assert model.errors == []
    assert model.channels == expected_channels([(words, 0)])


def test_short_page_is_dropped():
    short = page_words(5, 2)[:300]
    words = page_words(6, 2)
    beats = [encoder.config_beat(2, 1)] + encoder.page_beats(short) + encoder.page_beats(words)
    model = run(beats)
    assert [reason for _, reason in model.errors] == ["short page"]
    assert model.errors[0][0] == 150
    assert model.channels == expected_channels([(words, 1)])


def test_long_page_is_truncated():
    long = page_words(7, 2)
    words = page_words(8, 1)
    beats = [encoder.config_beat(1, 1)] + encoder.page_beats(long) + encoder.page_beats(words)
    model = run(beats)
    assert [reason for _, reason in model.errors] == ["long page"]
    assert model.channels == expected_channels([(long[:256], 1), (words, 1)])


def test_page_without_last_then_next_page_is_discarded_as_tail():
    first = page_words(9, 1)
    second = page_words(10, 1)
    beats = [encoder.config_beat(1, 0)] + encoder.page_beats(first, last=False) + encoder.page_beats(second)
    model = run(beats)
    assert [reason for _, reason in model.errors] == ["long page"]
    assert model.channels == expected_channels([(first, 0)])


def test_invalid_configuration_keeps_pending():
    words = page_words(11, 2)
    beats = [encoder.config_beat(2, 0), encoder.config_beat(0, 3), (9 | (1 << 4), 1, 1)] + encoder.page_beats(words)
    model = run(beats)
    assert [reason for _, reason in model.errors] == ["configuration", "configuration"]
    assert model.channels == expected_channels([(words, 0)])


def test_invalid_configuration_after_reset_keeps_restart():
    model = run([encoder.config_beat(0, 0)] + encoder.page_beats(page_words(12, 1)))
    assert model.restart
    assert model.channels == ([], [])


def test_configuration_during_page_applies_to_next_page():
    first = page_words(13, 1)
    second = page_words(14, 2)
    beats = [encoder.config_beat(1, 2)] + encoder.page_beats(first)
    beats.insert(40, encoder.config_beat(2, 3))
    beats += encoder.page_beats(second)
    model = run(beats)
    assert model.errors == []
    assert model.channels == expected_channels([(first, 2), (second, 3)])
    assert [(page["codewords"], page["profile"]) for page in model.pages] == [(1, 2), (2, 3)]


def test_configuration_beat_with_last_does_not_end_page():
    words = page_words(15, 1)
    beats = encoder.page_beats(words)
    beats = [encoder.config_beat(1, 0)] + beats[:10] + [(encoder.config_beat(1, 1)[0], 1, 1)] + beats[10:]
    model = run(beats)
    assert model.errors == []
    assert model.channels == expected_channels([(words, 0)])


def test_reset_drops_page_and_configuration():
    words = page_words(16, 1)
    model = encoder.Encoder()
    for beat in [encoder.config_beat(1, 0)] + encoder.page_beats(words)[:64]:
        model.beat(*beat)
    model.reset()
    assert model.restart
    for beat in encoder.page_beats(words):
        model.beat(*beat)
    assert model.channels == ([], [])
    for beat in [encoder.config_beat(1, 1)] + encoder.page_beats(words):
        model.beat(*beat)
    assert model.channels == expected_channels([(words, 1)])


def test_encode_stream_alternates_by_page_codeword():
    pages = [(page_words(17, 3), 0), (page_words(18, 1), 1)]
    beats = []
    for words, profile in pages:
        beats += [encoder.config_beat(len(words) // 256, profile)] + encoder.page_beats(words)
    assert encoder.encode_stream(beats) == expected_channels(pages)
