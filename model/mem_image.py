"""Expected SRAM contents after a pair's fill and west packet, as the SRAM test port reads them."""

from kfme_model import reference_image, source_image

REFERENCE_MACROS = 6
SOURCE_MACROS = (6, 7)


def reference_words(pair, half):
    """{(mt_sel, mt_addr): data} for the six reference banks, with the fill in the given half."""
    return {(bank, half << 7 | word): data for (bank, word), data in reference_image(pair).items()}


def source_words(pair, slot):
    """{(mt_sel, mt_addr): data} for the source SRAM of the given slot (0 or 1)."""
    return {(SOURCE_MACROS[slot], word): data for word, data in source_image(pair).items()}


def expected_words(pair, half, slot):
    words = reference_words(pair, half)
    words.update(source_words(pair, slot))
    return words


def sram_lines(pair):
    """Lines of sram.hex for one pair: {sel[2:0], word[7:0], data[63:0]} in 19 hex digits.

    Reference words carry their word within the half (bit 7 zero) and sel 0 to 5. Source words
    carry sel 6, standing for whichever source SRAM holds the pair."""
    lines = []
    for (bank, word), data in sorted(reference_image(pair).items()):
        lines.append(f"{bank << 72 | word << 64 | data:019x}")
    for word, data in sorted(source_image(pair).items()):
        lines.append(f"{6 << 72 | word << 64 | data:019x}")
    return lines
