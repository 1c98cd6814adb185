instance	rail
