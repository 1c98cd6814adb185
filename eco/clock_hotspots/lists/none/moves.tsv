instance	x	y
