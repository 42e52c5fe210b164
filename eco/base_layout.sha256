46b11ea8c1e59265975d6c4fb196de8fec5d847d76b24cd8699b6c81067bcac0  6_final.def
