import random

OBJECT_BYTES = 98304

FUNCTION_WORDS = (
    "the", "of", "and", "to", "in", "a", "is", "that", "for", "it", "as", "was", "with", "be", "by", "on",
    "not", "he", "she", "this", "are", "or", "his", "her", "from", "at", "which", "but", "have", "an",
    "they", "you", "were", "their", "one", "all", "we", "can", "there", "has", "been", "if", "more",
    "when", "will", "would", "who", "so", "no", "into", "than", "its", "some", "could", "them", "these",
    "then", "our", "about", "after", "over", "also", "only", "most", "each", "many", "other", "such",
    "where", "while", "before", "under", "every", "both", "because", "through", "between", "again",
)

ONSETS = ("b", "br", "c", "ch", "cl", "d", "dr", "f", "fl", "g", "gr", "h", "j", "k", "l", "m", "n", "p",
          "pl", "pr", "r", "s", "sh", "sl", "st", "t", "th", "tr", "v", "w", "y", "z")
VOWELS = ("a", "e", "i", "o", "u", "ai", "ea", "ee", "oo", "ou", "ie")
CODAS = ("", "", "", "n", "r", "l", "s", "t", "m", "nd", "st", "ck", "ng", "rt", "sh")
ENDINGS = ("", "", "", "", "s", "ed", "ing", "er", "ly", "ment", "ness", "ion", "al", "ous")

CONSONANT_LETTERS = "bcdfghjklmnprstvwz"
VOWEL_LETTERS = "aeiouy"

STOCK_PHRASES = (
    "at the end of the day",
    "in the course of the year",
    "as far as anyone could tell",
    "on the other side of the river",
    "for the first time in years",
    "by the time the council met",
    "according to the old records",
    "without any further delay",
    "under the terms of the agreement",
    "in spite of the weather",
)

UNITS = ("miles", "tons", "percent", "acres", "days", "crowns", "barrels", "families", "feet", "hours")

# The stock encoder at lgwin 14 cuts a meta-block after the first 64 KiB only when that block gives it
# 16,384 literals or more. Text drawn from a few hundred words repeats within the 16 KiB window, so about
# half of the content words are rare words spelled letter by letter.
RARE_WORD_SHARE = 0.55
NUMBER_SHARE = 0.10
NAME_SHARE = 0.04
FUNCTION_SHARE = 0.40


def syllable_word(rng):
    word = ""
    for _ in range(rng.choice((1, 1, 2, 2, 2, 3))):
        word += rng.choice(ONSETS) + rng.choice(VOWELS) + rng.choice(CODAS)
    return word + rng.choice(ENDINGS)


def letter_word(rng):
    word = ""
    vowel = rng.random() < 0.5
    for _ in range(rng.randrange(4, 10)):
        word += rng.choice(VOWEL_LETTERS if vowel else CONSONANT_LETTERS)
        if rng.random() < 0.85:
            vowel = not vowel
    return word


def make_vocabulary(rng, count):
    words = []
    seen = set(FUNCTION_WORDS)
    while len(words) < count:
        word = syllable_word(rng)
        if 2 < len(word) < 14 and word not in seen:
            seen.add(word)
            words.append(word)
    return words


class TextGenerator:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.vocabulary = make_vocabulary(self.rng, 360)
        self.names = [word.capitalize() for word in make_vocabulary(self.rng, 24)]
        self.weights = [1.0 / (rank + 2) for rank in range(len(self.vocabulary))]
        self.topic = list(self.vocabulary)

    def new_topic(self):
        self.rng.shuffle(self.topic)

    def content_word(self):
        rng = self.rng
        if rng.random() < RARE_WORD_SHARE:
            word = letter_word(rng)
            return word.capitalize() if rng.random() < 0.15 else word
        return rng.choices(self.topic, self.weights)[0]

    def number(self):
        rng = self.rng
        style = rng.randrange(5)
        if style == 0:
            return str(rng.randrange(1650, 2030))
        if style == 1:
            return "%d %s" % (rng.randrange(2, 100), rng.choice(UNITS))
        if style == 2:
            return "{:,} {}".format(rng.randrange(1000, 90000), rng.choice(UNITS))
        if style == 3:
            return "%d:%02d" % (rng.randrange(1, 13), rng.randrange(60))
        return "%d.%d %s" % (rng.randrange(1, 60), rng.randrange(10), rng.choice(UNITS))

    def clause(self):
        rng = self.rng
        words = []
        for _ in range(rng.randrange(3, 11)):
            roll = rng.random()
            if roll < FUNCTION_SHARE:
                words.append(rng.choice(FUNCTION_WORDS))
            elif roll < FUNCTION_SHARE + NAME_SHARE:
                words.append(rng.choice(self.names))
            elif roll < FUNCTION_SHARE + NAME_SHARE + NUMBER_SHARE:
                words.append(self.number())
            else:
                words.append(self.content_word())
        if rng.random() < 0.12:
            words.insert(rng.randrange(len(words) + 1), rng.choice(STOCK_PHRASES))
        return " ".join(words)

    def sentence(self):
        rng = self.rng
        text = self.clause()
        for _ in range(rng.choice((0, 0, 1, 1, 2))):
            text += rng.choice((", ", ", ", "; ", " and ", " but ")) + self.clause()
        end = rng.choices((".", "?", "!"), (20, 2, 1))[0]
        return text[0].upper() + text[1:] + end

    def paragraph(self):
        return " ".join(self.sentence() for _ in range(self.rng.randrange(3, 8)))

    def heading(self, number):
        words = [self.content_word().capitalize() for _ in range(self.rng.randrange(2, 5))]
        return "%d. %s" % (number, " ".join(words))

    def table(self):
        rng = self.rng
        lines = []
        for _ in range(rng.randrange(4, 10)):
            lines.append("%-12s %6d %8.2f %s" % (rng.choice(self.names), rng.randrange(10, 99999),
                                                 rng.random() * 1000, rng.choice(UNITS)))
        return "\n".join(lines)

    def sections(self):
        number = 1
        while True:
            self.new_topic()
            parts = [self.heading(number)]
            for _ in range(self.rng.randrange(4, 12)):
                parts.append(self.table() if self.rng.random() < 0.08 else self.paragraph())
            yield "\n\n".join(parts) + "\n\n"
            number += 1


def generate(seed, size=OBJECT_BYTES):
    pieces = []
    total = 0
    for section in TextGenerator(seed).sections():
        pieces.append(section)
        total += len(section)
        if total >= size:
            break
    text = "".join(pieces).encode("ascii")[:size]
    return text[:-1] + b"\n"


WORKLOAD_SEEDS = (101, 202, 303, 404)


def workload_objects():
    return [generate(seed) for seed in WORKLOAD_SEEDS]


if __name__ == "__main__":
    import sys

    sys.stdout.write(generate(int(sys.argv[1]) if len(sys.argv) > 1 else WORKLOAD_SEEDS[0]).decode("ascii"))
