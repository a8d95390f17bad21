# The die's grid of 10 um windows on which sign-off's DRC draws: ceil(width / 10) columns and
# ceil(height / 10) rows of equal pitch, numbered row by row from the south-west corner
import math

import klayout.db as db

window_um = 10.0
die_layer = (235, 0)


class DieGrid:
    def __init__(self, layout, top, path):
        """The grid of the die drawn on the die-area layer of the top cell; ValueError if none"""
        index = layout.find_layer(*die_layer)
        if index is None:
            raise ValueError(f"{path} has no die area on layer {die_layer[0]}/{die_layer[1]}")
        self.die = top.dbbox_per_layer(index)
        self.columns = math.ceil(self.die.width() / window_um)
        self.rows = math.ceil(self.die.height() / window_um)
        self.pitch_x = self.die.width() / self.columns
        self.pitch_y = self.die.height() / self.rows
        self.total = self.columns * self.rows

    def square(self, index):
        row, column = divmod(index, self.columns)
        return db.DBox(self.die.left + column * self.pitch_x, self.die.bottom + row * self.pitch_y,
                       self.die.left + (column + 1) * self.pitch_x, self.die.bottom + (row + 1) * self.pitch_y)

    def index_at(self, point):
        column = int((point.x - self.die.left) // self.pitch_x)
        row = int((point.y - self.die.bottom) // self.pitch_y)
        return row * self.columns + column
