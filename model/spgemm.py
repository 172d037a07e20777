import fp64


class Csr:
    def __init__(self, rows):
        self.ptr = [0]
        self.entries = []
        for row in rows:
            self.entries.extend(row)
            self.ptr.append(len(self.entries))

    def row(self, i):
        start = self.ptr[i]
        end = self.ptr[i + 1]
        if end < start:
            return None
        return self.entries[start:end]


def row_products(a, b, i):
    entries = a.row(i)
    if entries is None:
        return 0
    total = 0
    for column, _ in entries:
        if column >= len(b.ptr) - 1:
            return 0
        total += max(b.ptr[column + 1] - b.ptr[column], 0)
    return total


def multiply_row(a, b, b_rows, ncols, i):
    # returns None for a malformed row, else the sorted (column, value) list
    entries = a.row(i)
    if entries is None:
        return None
    total = {}
    for column, value_a in entries:
        if column >= b_rows:
            return None
        b_entries = b.row(column)
        if b_entries is None:
            return None
        for j, value_b in b_entries:
            if j >= ncols:
                continue
            product = fp64.mul(value_a, value_b)
            if j in total:
                total[j] = fp64.add(total[j], product)
            else:
                total[j] = product
    return sorted(total.items())


def multiply(a, b, b_rows, ncols, rows):
    result = {}
    for i in rows:
        row = multiply_row(a, b, b_rows, ncols, i)
        if row:
            result[i] = row
    return result
