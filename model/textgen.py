#!/usr/bin/env python3
"""Deterministic text-like test data that compresses at about 3:1."""

import argparse
import bisect
import random
import sys

CONSONANTS = "bcdfghjklmnprstvwz"
VOWELS = "aeiouy"
PUNCTUATION = [".", ".", ".", "?", "!", ";"]


class TextGenerator:
    def __init__(self, seed=1, vocabulary=8000, zipf=0.9, shift=12.0, repeat=0.42, number=0.1):
        self.random = random.Random(seed)
        self.repeat = repeat
        self.number = number
        self.words = [self._word() for _ in range(vocabulary)]
        weights = [1.0 / (rank + shift) ** zipf for rank in range(vocabulary)]
        total = 0.0
        self.cumulative = []
        for weight in weights:
            total += weight
            self.cumulative.append(total)
        self.total = total
        self.sentences = []

    def _word(self):
        rng = self.random
        syllables = rng.choice([1, 1, 2, 2, 2, 3, 3, 4])
        text = ""
        for _ in range(syllables):
            if rng.random() < 0.8:
                text += rng.choice(CONSONANTS)
            text += rng.choice(VOWELS)
            if rng.random() < 0.3:
                text += rng.choice(CONSONANTS)
        return text

    def _pick(self):
        return self.words[bisect.bisect(self.cumulative, self.random.random() * self.total)]

    def sentence(self):
        rng = self.random
        if self.sentences and rng.random() < self.repeat:
            return rng.choice(self.sentences)
        words = []
        for _ in range(rng.randint(4, 18)):
            if words and rng.random() < 0.07:
                words[-1] += ","
            if rng.random() < self.number:
                words.append(str(rng.randint(0, 99999)))
            else:
                words.append(self._pick())
        words[0] = words[0].capitalize()
        text = " ".join(words) + rng.choice(PUNCTUATION)
        self.sentences.append(text)
        if len(self.sentences) > 400:
            self.sentences.pop(0)
        return text

    def generate(self, size):
        rng = self.random
        parts = []
        length = 0
        while length < size:
            text = self.sentence()
            text += "\n\n" if rng.random() < 0.12 else " "
            parts.append(text)
            length += len(text)
        return "".join(parts).encode("ascii")[:size]


def text_bytes(size, seed=1):
    return TextGenerator(seed).generate(size)


def main(argv=None):
    parser = argparse.ArgumentParser(description="write deterministic text-like data")
    parser.add_argument("size", type=int)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    with open(args.out, "wb") as handle:
        handle.write(text_bytes(args.size, args.seed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
