instance	clone	x	y	sinks
